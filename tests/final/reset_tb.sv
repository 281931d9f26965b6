// Reset of the final netlist from an unknown state, then a short burst of traffic
module final_reset_tb;

  localparam int RESET_CYCLES = 2;
  localparam int READY_EARLIEST = 65;
  localparam int READY_LATEST = 68;
  localparam int LIMIT = 16;
  localparam int DATA_LIMIT = 64;
  localparam int SEND_WAIT = 100;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic in_valid;
  wire in_ready;
  logic [127:0] in_hdr;
  logic [7:0] in_func;
  logic [1:0] in_class;
  wire in_free_valid;
  wire [7:0] in_free_func;
  wire eg_valid;
  wire [127:0] eg_hdr;
  wire [7:0] eg_func;
  wire [1:0] eg_class;
  wire eg_err_corr;
  wire eg_err_drop;
  wire [7:0] eg_err_func;
  logic [7:0] cr_ph;
  logic [11:0] cr_pd;
  logic [7:0] cr_nph;
  logic [11:0] cr_npd;
  logic [7:0] cr_cplh;
  logic [11:0] cr_cpld;

  alkaid_wfq dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_hdr(in_hdr),
    .in_func(in_func),
    .in_class(in_class),
    .in_free_valid(in_free_valid),
    .in_free_func(in_free_func),
    .eg_valid(eg_valid),
    .eg_hdr(eg_hdr),
    .eg_func(eg_func),
    .eg_class(eg_class),
    .eg_err_corr(eg_err_corr),
    .eg_err_drop(eg_err_drop),
    .eg_err_func(eg_err_func),
    .cr_ph(cr_ph),
    .cr_pd(cr_pd),
    .cr_nph(cr_nph),
    .cr_npd(cr_npd),
    .cr_cplh(cr_cplh),
    .cr_cpld(cr_cpld)
  );

  // Clock period of +period_ns, 1 ns by default as in the main testbench
  realtime period;
  int errors;
  int unknowns;
  int high_cycles;
  int ready_cycle;
  int sent;
  int granted;
  int freed;
  int expected_func [$];
  int expected_class [$];

  // The clock starts once the main block below has read the period.
  initial begin
    clk = 1'b0;
    wait (period > 0);
    forever #(period / 2) clk = ~clk;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", high_cycles, text);
  endfunction

  function automatic void unknown(string port, string value);
    unknowns++;
    fail($sformatf("%s is %s", port, value));
  endfunction

  // Outputs are sampled a quarter period before each rising edge, in every cycle with rst_n high
  always @(posedge clk) begin
    #(period * 3 / 4);
    if (rst_n === 1'b1) begin
      high_cycles++;
      if ($isunknown(in_ready))
        unknown("in_ready", $sformatf("%h", in_ready));
      if ($isunknown(eg_valid))
        unknown("eg_valid", $sformatf("%h", eg_valid));
      if ($isunknown(in_free_valid))
        unknown("in_free_valid", $sformatf("%h", in_free_valid));
      if ($isunknown(eg_err_corr))
        unknown("eg_err_corr", $sformatf("%h", eg_err_corr));
      if ($isunknown(eg_err_drop))
        unknown("eg_err_drop", $sformatf("%h", eg_err_drop));
      if (eg_valid === 1'b1) begin
        if ($isunknown(eg_hdr))
          unknown("eg_hdr", $sformatf("%h", eg_hdr));
        if ($isunknown(eg_func))
          unknown("eg_func", $sformatf("%h", eg_func));
        if ($isunknown(eg_class))
          unknown("eg_class", $sformatf("%h", eg_class));
        check_grant();
      end
      if (in_free_valid === 1'b1) begin
        if ($isunknown(in_free_func))
          unknown("in_free_func", $sformatf("%h", in_free_func));
        freed++;
      end
      if (eg_err_drop === 1'b1) begin
        if ($isunknown(eg_err_func))
          unknown("eg_err_func", $sformatf("%h", eg_err_func));
        fail($sformatf("eg_err_drop for function %0d without an error", eg_err_func));
      end
      if (eg_err_corr === 1'b1)
        fail("eg_err_corr without an error");
      if (in_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = high_cycles;
    end
  end

  function automatic void check_grant();
    int position;
    position = -1;
    foreach (expected_func[index])
      if (expected_func[index] == int'(eg_func) && position < 0)
        position = index;
    granted++;
    if (position < 0) begin
      fail($sformatf("grant of function %0d, which has no header waiting", eg_func));
      return;
    end
    if (expected_class[position] != int'(eg_class))
      fail($sformatf("function %0d left as class %0d, sent as %0d", eg_func, eg_class,
                     expected_class[position]));
    expected_func.delete(position);
    expected_class.delete(position);
  endfunction

  // One header through the valid/ready handshake, decided at the sampling point
  task automatic send(logic [127:0] header, int func, int class_number);
    @(negedge clk);
    in_valid = 1'b1;
    in_hdr = header;
    in_func = 8'(func);
    in_class = 2'(class_number);
    for (int waited = 0; waited <= SEND_WAIT; waited++) begin
      #(period / 4);
      if (in_ready === 1'b1)
        break;
      if (waited == SEND_WAIT)
        fail($sformatf("in_ready stayed %b for %0d cycles with a header offered", in_ready,
                       SEND_WAIT));
      @(negedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
    sent++;
  endtask

  task automatic config_write(logic [31:0] address, logic [31:0] data);
    send({96'd0, data} | {64'd0, address, 32'd0}, 0, 3);
  endtask

  // Fmt bit 126 marks data, Length in 105:96
  function automatic logic [127:0] header(bit data, int dwords, int tag);
    logic [127:0] value;
    value = '0;
    value[126] = data;
    value[105:96] = 10'(dwords);
    value[63:32] = 32'hC0DE_0000 | 32'(tag);
    value[31:0] = 32'(tag) * 32'h0101_0101;
    return value;
  endfunction

  task automatic send_header(int func, int class_number, bit data, int dwords);
    expected_func.push_back(func);
    expected_class.push_back(class_number);
    send(header(data, dwords, sent), func, class_number);
  endtask

  initial begin
    int waited;
    real period_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("NOTE period %0.3f ns", period_ns);
    period = period_ns * 1ns;
    errors = 0;
    unknowns = 0;
    high_cycles = 0;
    ready_cycle = -1;
    sent = 0;
    granted = 0;
    freed = 0;

    // Functional mode, and rst_n low from the start for exactly the minimum
    scan_en = 1'b0;
    scan_in = 8'd0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_hdr = '0;
    in_func = '0;
    in_class = '0;
    {cr_ph, cr_pd, cr_nph, cr_npd, cr_cplh, cr_cpld} = '0;

    // The output registers must start unknown, or the checks below prove nothing
    #(period / 4);
    if (!$isunknown(in_ready) || !$isunknown(eg_valid))
      fail($sformatf("in_ready %b and eg_valid %b before the first edge, not x", in_ready,
                     eg_valid));
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Function-state walk
    waited = 0;
    while (ready_cycle < 0 && waited < READY_LATEST + 10) begin
      @(negedge clk);
      waited++;
    end
    if (ready_cycle < 0)
      fail($sformatf("in_ready still low %0d cycles after reset", high_cycles));
    else if (ready_cycle - 1 < READY_EARLIEST || ready_cycle - 1 > READY_LATEST)
      fail($sformatf("in_ready rose %0d cycles after the first cycle with rst_n high",
                     ready_cycle - 1));

    // Limits of every class, one weight, then a few headers of each class
    for (int kind = 0; kind < 6; kind++)
      config_write(32'h100 + 32'(kind), (kind % 2 == 0) ? LIMIT : DATA_LIMIT);
    config_write(32'h005, 32'd4);
    send_header(5, 0, 1, 1);
    send_header(5, 0, 1, 16);
    send_header(17, 1, 0, 1);
    send_header(40, 2, 1, 8);
    send_header(40, 2, 0, 1);
    send_header(63, 0, 1, 128);
    send_header(95, 1, 0, 4);
    send_header(0, 2, 1, 2);

    waited = 0;
    while ((granted < 8 || freed < 8) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    repeat (20)
      @(negedge clk);
    if (granted != 8)
      fail($sformatf("%0d of 8 headers granted", granted));
    if (freed != 8)
      fail($sformatf("%0d slots freed for 8 headers", freed));

    $display("SUMMARY reset %0d unknown samples in %0d cycles with rst_n high, in_ready after %0s cycles, %0d of 8 granted, %0d errors",
             unknowns, high_cycles, (ready_cycle < 0) ? "no" : $sformatf("%0d", ready_cycle - 1),
             granted, errors);
    if (errors != 0)
      $fatal(1, "reset from an unknown state failed");
    $display("RESET PASS");
    $finish;
  end

endmodule
