// Value change dump of the design under a testbench, over one of its measurement windows
module power_window (
  input bit window_on
);
  string path;
  int window;
  longint length_ns;
  int seen;
  bit dumping;
  bit finish_after;
  event stop;

  // +power_window=0 dumps from the start of the run, N from the start of the Nth window that the
  // testbench opens, up to its end or for +power_ns=T ns if that is shorter. Only the nets of the
  // flat netlist are dumped, not the insides of the cell models, so the dump is read with each
  // net's value given to its pins. Without +power_vcd=FILE nothing is dumped.
  //
  // $dumpvars stands in the blocks themselves: called from a task, it slowed the simulator from
  // the start of the run.
  initial begin
    window = -1;
    if ($value$plusargs("power_vcd=%s", path) && !$value$plusargs("power_window=%d", window))
      window = 0;
    if (!$value$plusargs("power_ns=%d", length_ns))
      length_ns = 0;
    finish_after = $test$plusargs("power_finish");
    if (window >= 0) begin
      $display("POWER window_index %0d", window);
      $dumpfile(path);
    end
    if (window == 0) begin
      $display("POWER window_start_ns %0d", longint'($realtime));
      $dumpvars(1, dut);
      dumping = 1;
    end
  end

  always @(posedge window_on) begin
    seen++;
    if (seen == window) begin
      $display("POWER window_start_ns %0d", longint'($realtime));
      $dumpvars(1, dut);
      dumping = 1;
    end
  end

  always @(posedge dumping)
    if (length_ns > 0) begin
      #(length_ns);
      ->stop;
    end

  always @(negedge window_on)
    if (seen == window)
      ->stop;

  // The dump stops a nanosecond after the window, so that the values written by $dumpoff fall
  // outside the part that is read. +power_finish then ends the run.
  always @(stop)
    if (dumping) begin
      dumping = 0;
      $display("POWER window_end_ns %0d", longint'($realtime));
      #1;
      $dumpoff;
      if (finish_after) begin
        $display("POWER run ended after the window");
        $finish;
      end
    end

  final begin
    if (dumping)
      $display("POWER window_end_ns %0d", longint'($realtime));
    $display("POWER windows %0d", seen);
  end
endmodule
