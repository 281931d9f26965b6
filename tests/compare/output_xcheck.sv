// Output X check of alkaid_wfq, bound into every instance of the design. Sign-off refuses a bench
// with a bind, so tests/compare/xcheck.mk adds this file to four-state runs of its own.
module wfq_output_xcheck (
  input logic         clk,
  input logic         rst_n,
  input logic [7:0]   scan_out,
  input logic         in_ready,
  input logic         in_free_valid,
  input logic [7:0]   in_free_func,
  input logic         eg_valid,
  input logic [127:0] eg_hdr,
  input logic [7:0]   eg_func,
  input logic [1:0]   eg_class,
  input logic         eg_err_corr,
  input logic         eg_err_drop,
  input logic [7:0]   eg_err_func
);

  // Judged from the first edge with rst_n high after at least two edges with it low: the reset
  // register has then cleared the control registers, and every output carries its reset value.
  logic [1:0] low_edges;
  bit armed;
  bit bad;
  int edges;

  initial begin
    low_edges = 2'd0;
    armed = 0;
    edges = 0;
  end

  function automatic bit report(string port, bit unknown, string value);
    if (unknown)
      $error("X check: output %s is %s at clock edge %0d after reset, time %0t", port, value, edges,
             $realtime);
    return unknown;
  endfunction

  always @(posedge clk) begin
    if (!armed && $sampled(rst_n) === 1'b1 && low_edges >= 2'd2) begin
      armed = 1;
      $display("NOTE X check of %m from time %0t", $realtime);
    end

    if (armed) begin
      bad = 0;
      edges++;
      bad |= report("scan_out", $isunknown($sampled(scan_out)),
                     $sformatf("%b", $sampled(scan_out)));
      bad |= report("in_ready", $isunknown($sampled(in_ready)),
                     $sformatf("%b", $sampled(in_ready)));
      bad |= report("in_free_valid", $isunknown($sampled(in_free_valid)),
                     $sformatf("%b", $sampled(in_free_valid)));
      bad |= report("in_free_func", $isunknown($sampled(in_free_func)),
                     $sformatf("%b", $sampled(in_free_func)));
      bad |= report("eg_valid", $isunknown($sampled(eg_valid)),
                     $sformatf("%b", $sampled(eg_valid)));
      bad |= report("eg_hdr", $isunknown($sampled(eg_hdr)),
                     $sformatf("%h", $sampled(eg_hdr)));
      bad |= report("eg_func", $isunknown($sampled(eg_func)),
                     $sformatf("%b", $sampled(eg_func)));
      bad |= report("eg_class", $isunknown($sampled(eg_class)),
                     $sformatf("%b", $sampled(eg_class)));
      bad |= report("eg_err_corr", $isunknown($sampled(eg_err_corr)),
                     $sformatf("%b", $sampled(eg_err_corr)));
      bad |= report("eg_err_drop", $isunknown($sampled(eg_err_drop)),
                     $sformatf("%b", $sampled(eg_err_drop)));
      bad |= report("eg_err_func", $isunknown($sampled(eg_err_func)),
                     $sformatf("%b", $sampled(eg_err_func)));
      if (bad)
        $fatal(1, "X check: unknown value on an output of %m");
    end

    // reset tracking
    if ($sampled(rst_n) === 1'b0) begin
      if (low_edges != 2'd3)
        low_edges <= low_edges + 2'd1;
    end else begin
      low_edges <= 2'd0;
    end
  end

endmodule

bind alkaid_wfq wfq_output_xcheck output_xcheck (
  .clk(clk),
  .rst_n(rst_n),
  .scan_out(scan_out),
  .in_ready(in_ready),
  .in_free_valid(in_free_valid),
  .in_free_func(in_free_func),
  .eg_valid(eg_valid),
  .eg_hdr(eg_hdr),
  .eg_func(eg_func),
  .eg_class(eg_class),
  .eg_err_corr(eg_err_corr),
  .eg_err_drop(eg_err_drop),
  .eg_err_func(eg_err_func)
);
