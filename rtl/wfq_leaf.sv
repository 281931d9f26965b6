// One sorter leaf: the head of one function, {valid, tag, cls, dcred, expired}.
//
// Writes:   port A (intake tag path) and port B (grant loop); the sorter decodes
//           the ports' function numbers into hit_a / hit_b. The two ports never
//           name the same function in one cycle (queue_ctrl's busy flag); if they
//           did, the written fields would be the OR of both.
// Invalidate: gp_hit, the registered previous grant names this leaf (decoded
//           in the sorter); it is also stage 1's mask of this leaf. The tag is kept,
//           so that an idle function's last finish tag keeps ageing.
// Stale:    ((V[31:29] - tag[31:29]) mod 8) is 2 or 3.
//           valid and stale (and not being written or invalidated): tag <= V.
//           not valid and stale: expired <= 1 (sticky until the next write).
// Reset:    valid 0, tag 0, expired 0 (cls and dcred are not reset).
//
// The data flops (tag, cls, dcred) sit behind the leaf's own clock gate, enabled
// by reset, a write or a stale rewrite, so the 32-bit tag needs no hold mux. The
// two status flops (valid, expired) change on invalidate and on expiry as well
// and run on the free clock with their own next-state logic.
module wfq_leaf
  import wfq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [TAG_W-1:0]   vtime,
  // write port A (intake tag path): hit_a = port A writes this leaf
  input  logic               hit_a,
  input  logic [TAG_W-1:0]   wa_tag,
  input  logic [1:0]         wa_class,
  input  logic [DCRED_W-1:0] wa_dcred,
  // write port B (grant loop)
  input  logic               hit_b,
  input  logic [TAG_W-1:0]   wb_tag,
  input  logic [1:0]         wb_class,
  input  logic [DCRED_W-1:0] wb_dcred,
  // the registered previous grant is this leaf's function
  input  logic               gp_hit,
  // leaf contents
  output logic               valid,
  output logic [TAG_W-1:0]   tag,
  output logic [1:0]         cls,
  output logic [DCRED_W-1:0] dcred,
  output logic               expired
);

  logic       wr;
  logic [2:0] age;
  logic       stale;
  logic       rewrite;
  logic       sel_a;
  logic       sel_b;
  logic       sel_v;
  logic       data_en;
  logic       gclk;

  assign wr = hit_a || hit_b;

  assign age = vtime[TAG_W-1:TAG_W-3] - tag[TAG_W-1:TAG_W-3];
  assign stale = (age == 3'd2) || (age == 3'd3);
  assign rewrite = valid && stale && !gp_hit && !wr;

  // one-hot data selects; all zero in reset, so the tag loads 0
  assign sel_b = hit_b && !rst;
  assign sel_a = hit_a && !rst;
  assign sel_v = rewrite && !rst;
  assign data_en = rst || wr || rewrite;

  wfq_clock_gate u_cg (
    .clk        (clk),
    .enable     (data_en),
    .test_enable(scan_en),
    .gated_clk  (gclk)
  );

  always_ff @(posedge gclk) begin
    tag <= ({TAG_W{sel_a}} & wa_tag) | ({TAG_W{sel_b}} & wb_tag) | ({TAG_W{sel_v}} & vtime);
    cls <= ({2{sel_a}} & wa_class) | ({2{sel_b}} & wb_class) | ({2{!wr}} & cls);
    dcred <= ({DCRED_W{sel_a}} & wa_dcred) | ({DCRED_W{sel_b}} & wb_dcred) | ({DCRED_W{!wr}} & dcred);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      expired <= 1'b0;
    end else begin
      valid <= wr || (valid && !gp_hit);
      expired <= !wr && (expired || (!valid && stale));
    end
  end

endmodule
