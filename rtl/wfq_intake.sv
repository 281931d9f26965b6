// Intake buffer of two headers behind a registered in_ready. The head entry is parsed in place
// (data credits, ID strip, function range) and leaves by exactly one of three paths: enqueue for
// a header in range, configuration for class 3, or the drop report for an out-of-range function.
// in_ready only rises when the buffer will have a free entry after this cycle, so a header
// offered while in_ready is high always has room.
module wfq_intake
  import wfq_pkg::*;
#(
  parameter int NUM_FUNCS = 128
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_n_raw,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [WORD_W-1:0]    in_hdr,
  input  logic [7:0]           in_func,
  input  logic [1:0]           in_class,

  input  logic                 init_done,

  output logic                 enq_valid,
  input  logic                 enq_ready,
  output logic [FUNC_W-1:0]    enq_func,
  output logic [1:0]           enq_cls,
  output logic [DCRED_W-1:0]   enq_dcred,
  output logic [PAYLOAD_W-1:0] enq_payload,

  output logic                 cfg_valid,
  input  logic                 cfg_ready,
  output logic [31:0]          cfg_addr,
  output logic [31:0]          cfg_data,

  output logic                 drop_valid,
  input  logic                 drop_ready,
  output logic [7:0]           drop_func
);

  logic                 head_valid;
  logic [WORD_W-1:0]    head_hdr;
  logic [7:0]           head_func;
  logic [1:0]           head_class;
  logic                 tail_valid;
  logic [WORD_W-1:0]    tail_hdr;
  logic [7:0]           tail_func;
  logic [1:0]           tail_class;

  logic                 push;
  logic                 pop;
  logic                 head_load;
  logic                 head_valid_next;
  logic                 tail_valid_next;

  logic                 head_config;
  logic                 head_in_range;
  logic [9:0]           length_dw;
  logic [DCRED_W-1:0]   length_credits;

  // head classification
  assign head_config = head_class == CLS_CFG;
  assign head_in_range = head_func < 8'(NUM_FUNCS);

  assign enq_valid = head_valid && !head_config && head_in_range;
  assign cfg_valid = head_valid && head_config;
  assign drop_valid = head_valid && !head_config && !head_in_range;

  // data credits, Length 0 is 1024 DW
  assign length_dw = head_hdr[105:96];
  assign length_credits = (length_dw == 10'd0) ? 9'd256 : {1'b0, length_dw[9:2]} + {8'd0, |length_dw[1:0]};

  // enqueue fields
  assign enq_func = head_func[FUNC_W-1:0];
  assign enq_cls = head_class;
  assign enq_dcred = head_hdr[126] ? length_credits : 9'd0;
  assign enq_payload = {head_class, head_hdr[127:96], head_hdr[79:64], head_hdr[63:0]};

  // configuration op
  assign cfg_addr = head_hdr[63:32];
  assign cfg_data = head_hdr[31:0];

  assign drop_func = head_func;

  // buffer control
  assign push = in_valid && in_ready;
  assign pop = (enq_valid && enq_ready) || (cfg_valid && cfg_ready) || (drop_valid && drop_ready);
  assign head_load = !head_valid || pop;

  always_comb begin
    if (head_load) begin
      head_valid_next = tail_valid || push;
      tail_valid_next = tail_valid && push;
    end else begin
      head_valid_next = 1'b1;
      tail_valid_next = tail_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  // head takes the tail entry when there is one, else the input
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_hdr <= tail_valid ? tail_hdr : in_hdr;
      head_func <= tail_valid ? tail_func : in_func;
      head_class <= tail_valid ? tail_class : in_class;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      tail_hdr <= in_hdr;
      tail_func <= in_func;
      tail_class <= in_class;
    end
  end

  // in_ready also falls at the first edge of a reset, before rst itself arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !tail_valid_next && init_done && rst_n_raw;
    end
  end

endmodule
