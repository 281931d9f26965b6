// Configuration registers written by class 3 packets. A weight write runs the reciprocal
// divider and then offers the result to the function state until it is accepted, and no
// further packet is taken meanwhile. Limit writes leave as a one-cycle pulse, also shown a
// cycle early as lim_*_next, and the bus number is held here for the ID rebuild at egress.
module wfq_config
  import wfq_pkg::*;
#(
  parameter int NUM_FUNCS = 128
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               cfg_valid,
  output logic               cfg_ready,
  input  logic [31:0]        cfg_addr,
  input  logic [31:0]        cfg_data,

  output logic [7:0]         bus_number,

  output logic               lim_we,
  output logic [2:0]         lim_sel,
  output logic [11:0]        lim_value,
  output logic               lim_we_next,
  output logic [2:0]         lim_sel_next,
  output logic [11:0]        lim_value_next,

  output logic               wt_req,
  input  logic               wt_ack,
  output logic [FUNC_W-1:0]  wt_func,
  output logic [RECIP_W-1:0] wt_recip
);

  logic take;
  logic weight_write;
  logic limit_write;
  logic bus_write;
  logic divider_busy;
  logic divider_done;

  // address decode
  assign take = cfg_valid && cfg_ready;
  assign weight_write = take && (cfg_addr[31:7] == 25'd0) && ({1'b0, cfg_addr[6:0]} < 8'(NUM_FUNCS));
  assign limit_write = take && (cfg_addr[31:3] == 29'h20) && (cfg_addr[2:0] < 3'd6);
  assign bus_write = take && (cfg_addr == 32'h108);

  assign cfg_ready = !divider_busy && !wt_req;

  // weight reciprocal
  wfq_recip_div u_recip_div (
    .clk(clk),
    .rst(rst),
    .start(weight_write),
    .weight(cfg_data[7:0]),
    .busy(divider_busy),
    .done(divider_done),
    .recip(wt_recip)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_req <= 1'b0;
    end else if (divider_done) begin
      wt_req <= 1'b1;
    end else if (wt_ack) begin
      wt_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_write) begin
      wt_func <= cfg_addr[FUNC_W-1:0];
    end
  end

  // credit limits, header types take data bits 7:0
  assign lim_we_next = limit_write;
  assign lim_sel_next = cfg_addr[2:0];
  assign lim_value_next = cfg_addr[0] ? cfg_data[11:0] : {4'd0, cfg_data[7:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      lim_we <= 1'b0;
    end else begin
      lim_we <= limit_write;
    end
  end

  always_ff @(posedge clk) begin
    if (limit_write) begin
      lim_sel <= lim_sel_next;
      lim_value <= lim_value_next;
    end
  end

  // bus number
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_number <= 8'd0;
    end else if (bus_write) begin
      bus_number <= cfg_data[7:0];
    end
  end

endmodule
