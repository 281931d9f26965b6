// Scan shift of the final netlist: chain lengths, balance and a random pattern through every chain
module final_scan_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 10ns;
  localparam int PATTERN = 2048;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  wire in_ready;
  wire in_free_valid;
  wire [7:0] in_free_func;
  wire eg_valid;
  wire [127:0] eg_hdr;
  wire [7:0] eg_func;
  wire [1:0] eg_class;
  wire eg_err_corr;
  wire eg_err_drop;
  wire [7:0] eg_err_func;

  alkaid_wfq dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_hdr(128'd0),
    .in_func(8'd0),
    .in_class(2'd0),
    .in_free_valid(in_free_valid),
    .in_free_func(in_free_func),
    .eg_valid(eg_valid),
    .eg_hdr(eg_hdr),
    .eg_func(eg_func),
    .eg_class(eg_class),
    .eg_err_corr(eg_err_corr),
    .eg_err_drop(eg_err_drop),
    .eg_err_func(eg_err_func),
    .cr_ph(8'd0),
    .cr_pd(12'd0),
    .cr_nph(8'd0),
    .cr_npd(12'd0),
    .cr_cplh(8'd0),
    .cr_cpld(12'd0)
  );

  int errors;
  int flops;
  int polarity;
  int known;
  int traced [CHAINS];
  int length [CHAINS];
  logic [7:0] flushed;
  logic [7:0] unknown;
  bit sent [CHAINS][$];

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  function automatic void fail(string text);
    errors++;
    $display("FAIL %s", text);
  endfunction

  // scan_in changes and scan_out is read at the falling edge, half a period from the shift
  task automatic shift(logic [7:0] value);
    scan_in = value;
    @(negedge clk);
  endtask

  initial begin
    string name;
    int longest;
    int shortest;
    int total;
    int cycles;
    int waiting;
    int mismatches [CHAINS];
    logic [7:0] value;

    errors = 0;
    if (!$value$plusargs("scan_flops=%d", flops) || flops <= 0)
      $fatal(1, "no scan flip-flop count (+scan_flops)");
    if (!$value$plusargs("scan_polarity=%d", polarity) || !$value$plusargs("scan_known=%d", known))
      $fatal(1, "no chain polarity (+scan_polarity, +scan_known)");
    for (int chain = 0; chain < CHAINS; chain++) begin
      traced[chain] = -1;
      void'($value$plusargs($sformatf("scan_traced_%0d=%%d", chain), traced[chain]));
      length[chain] = -1;
      mismatches[chain] = 0;
      if (!known[chain])
        fail($sformatf("chain %0d: its polarity cannot be derived from the netlist", chain));
    end

    // Shift mode with the functional reset held
    scan_en = 1'b1;
    rst_n = 1'b0;
    scan_in = 8'd0;
    @(negedge clk);

    // Flush zeros, longer than any chain can be
    repeat (flops + 16)
      shift(8'd0);
    flushed = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(flushed[chain]))
        fail($sformatf("chain %0d: scan_out is %b after the flush", chain, flushed[chain]));
      else if (known[chain] && flushed[chain] !== polarity[chain])
        fail($sformatf("chain %0d: flushed to %b, the netlist gives %b", chain, flushed[chain],
                       polarity[chain]));
    end

    // One marker bit, then zeros until it shows at every output
    unknown = 8'd0;
    shift(8'hFF);
    cycles = 1;
    while (cycles <= flops + 16) begin
      waiting = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(scan_out[chain]) && length[chain] < 0 && !unknown[chain]) begin
          unknown[chain] = 1'b1;
          fail($sformatf("chain %0d: scan_out is %b %0d shifts after the marker", chain,
                         scan_out[chain], cycles));
        end else if (length[chain] < 0 && !$isunknown({scan_out[chain], flushed[chain]})
                     && scan_out[chain] != flushed[chain])
          length[chain] = cycles;
        if (length[chain] < 0)
          waiting++;
      end
      if (waiting == 0)
        break;
      shift(8'd0);
      cycles++;
    end

    total = 0;
    longest = 0;
    shortest = flops + 1;
    name = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        name = {name, " -"};
        fail($sformatf("chain %0d: the marker never arrived", chain));
        continue;
      end
      name = {name, $sformatf(" %0d", length[chain])};
      total += length[chain];
      longest = (length[chain] > longest) ? length[chain] : longest;
      shortest = (length[chain] < shortest) ? length[chain] : shortest;
      if (traced[chain] >= 0 && traced[chain] != length[chain])
        fail($sformatf("chain %0d: %0d shifts long, the netlist traces %0d flip-flops", chain,
                       length[chain], traced[chain]));
    end
    if (total != flops)
      fail($sformatf("chains hold %0d flip-flops, the netlist has %0d scan flip-flops", total,
                     flops));
    if (longest - shortest > 1)
      fail($sformatf("chains unbalanced: %0d to %0d flip-flops", shortest, longest));

    // Random bits through every chain, each checked at the output with the chain's polarity
    for (int chain = 0; chain < CHAINS; chain++)
      sent[chain].delete();
    for (int step = 0; step < longest + PATTERN; step++) begin
      value = (step < PATTERN) ? 8'($urandom) : 8'd0;
      for (int chain = 0; chain < CHAINS; chain++)
        sent[chain].push_back(value[chain]);
      shift(value);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = step + 1 - length[chain];
        if (length[chain] < 0 || !known[chain] || index < 0 || index >= PATTERN)
          continue;
        if (scan_out[chain] !== (sent[chain][index] ^ polarity[chain])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 4)
            fail($sformatf("chain %0d: pattern bit %0d arrived as %b", chain, index,
                           scan_out[chain]));
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (mismatches[chain] > 4)
        fail($sformatf("chain %0d: %0d pattern bits wrong in all", chain, mismatches[chain]));

    $display("SUMMARY scan chains%s, %0d of %0d scan flip-flops, polarity 0x%02h, %0d bits a chain, %0d errors",
             name, total, flops, polarity, PATTERN, errors);
    if (errors != 0)
      $fatal(1, "scan shift failed");
    $display("SCAN PASS");
    $finish;
  end

endmodule
