// Value change dump of the design under a testbench, over one of its measurement windows
module power_window (
  input bit clk,
  input bit window_on
);
  string path;
  int window;
  int length_cycles;
  int seen;
  bit dumping;
  bit finish_after;
  realtime start;
  bit clock_seen;
  realtime last_edge;
  realtime clock_period;
  event stop;

  // Window times in ns to the picosecond, without a fraction when they are whole
  function automatic string time_text(realtime value);
    if (value == realtime'(longint'(value)))
      return $sformatf("%0d", longint'(value));
    return $sformatf("%0.3f", value);
  endfunction

  // +power_window=0 dumps from the start of the run, N from the start of the Nth window that the
  // testbench opens, up to its end or for +power_cycles=C clock cycles if that is shorter. Only the
  // nets of the flat netlist are dumped, not the insides of the cell models, so the dump is read
  // with each net's value given to its pins. Without +power_vcd=FILE nothing is dumped.
  //
  // $dumpvars stands in the blocks themselves: called from a task, it slowed the simulator from
  // the start of the run.
  initial begin
    window = -1;
    if ($value$plusargs("power_vcd=%s", path) && !$value$plusargs("power_window=%d", window))
      window = 0;
    if (!$value$plusargs("power_cycles=%d", length_cycles))
      length_cycles = 0;
    finish_after = $test$plusargs("power_finish");
    if (window >= 0) begin
      $display("POWER window_index %0d", window);
      $dumpfile(path);
    end
    if (window == 0) begin
      start = $realtime;
      $display("POWER window_start_ns %s", time_text(start));
      $dumpvars(1, dut);
      dumping = 1;
    end
  end

  always @(posedge window_on) begin
    seen++;
    if (seen == window) begin
      start = $realtime;
      $display("POWER window_start_ns %s", time_text(start));
      $dumpvars(1, dut);
      dumping = 1;
    end
  end

  // The window's cycles are those of the clock as simulated, not of the nominal period. Half of
  // 0.833 ns rounds to 0.417 ns at a precision of 1 ps, so that clock runs at 0.834 ns.
  always @(posedge clk) begin
    if (clock_seen)
      clock_period = $realtime - last_edge;
    clock_seen = 1;
    last_edge = $realtime;
  end

  always @(posedge dumping)
    if (length_cycles > 0) begin
      wait (clock_period > 0);
      #(start + length_cycles * clock_period - $realtime);
      ->stop;
    end

  task automatic close_window();
    $display("POWER window_end_ns %s", time_text($realtime));
    if (clock_period > 0)
      $display("POWER window_cycles %0.2f", ($realtime - start) / clock_period);
  endtask

  always @(negedge window_on)
    if (seen == window)
      ->stop;

  // The dump stops a nanosecond after the window, so that the values written by $dumpoff fall
  // outside the part that is read. +power_finish then ends the run.
  always @(stop)
    if (dumping) begin
      dumping = 0;
      close_window();
      #1;
      $dumpoff;
      if (finish_after) begin
        $display("POWER run ended after the window");
        $finish;
      end
    end

  final begin
    if (dumping)
      close_window();
    if (clock_period > 0)
      $display("POWER clock_period_ns %0.3f", clock_period);
    else if (length_cycles > 0)
      $display("ERROR power_window: no clock at its clk input to count the window's cycles");
    $display("POWER windows %0d", seen);
  end
endmodule
