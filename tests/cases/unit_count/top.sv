// Top with two units, for the unit count test
module alkaid_wfq (input logic clk);
  wfq_queue_ctrl u_queue_ctrl (
    .clk (clk)
  );
  wfq_func_state u_func_state (
    .clk (clk)
  );
endmodule
