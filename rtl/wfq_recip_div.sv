// Weight reciprocal floor(65280 / max(weight, 1)), restoring division, one quotient bit per cycle.
module wfq_recip_div
  import wfq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [7:0]         weight,
  output logic               busy,
  output logic               done,
  output logic [RECIP_W-1:0] recip
);

  logic               running;
  logic [4:0]         step;
  logic [7:0]         divisor;
  logic [7:0]         remainder;
  logic [RECIP_W-1:0] quotient;
  logic [8:0]         shifted;
  logic               fits;
  logic [8:0]         difference;

  // The quotient register starts with the dividend, whose bits leave at the top as the
  // quotient bits enter at the bottom.
  assign shifted = {remainder, quotient[RECIP_W-1]};
  assign fits = shifted >= {1'b0, divisor};
  assign difference = shifted - {1'b0, divisor};

  // sequencing, 16 steps then one cycle of done
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
    end else if (done) begin
      running <= 1'b0;
    end else if (running) begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= (weight == 8'd0) ? 8'd1 : weight;
      remainder <= '0;
      quotient <= RECIP_ONE;
    end else if (running && !step[4]) begin
      remainder <= fits ? difference[7:0] : shifted[7:0];
      quotient <= {quotient[RECIP_W-2:0], fits};
    end
  end

  assign busy = running;
  assign done = running && step[4];
  assign recip = quotient;

endmodule
