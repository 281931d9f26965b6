// The intake tag path tags the first head of an idle function. We read copy I in the start cycle,
// take the later of virtual time and the last finish tag as the start tag (virtual time alone once
// the sorter has marked the function expired), add cost times reciprocal, and write the finish tag
// to leaf port A five cycles after the start. A copy-I word that cannot be corrected sends its head
// to a repair queue, which blocks new starts, gives up one grant cycle to read copy G, and writes
// the rebuilt word to both copies as the head rejoins the path.
module wfq_tag_intake
  import wfq_pkg::*;
#(
  parameter int NUM_FUNCS = NUM_FUNCS_MAX
) (
  input  logic                      clk,
  input  logic                      rst,

  // start, from queue control
  input  logic                      start_valid,
  input  logic [FUNC_W-1:0]         start_func,
  input  logic [1:0]                start_cls,
  input  logic [DCRED_W-1:0]        start_dcred,

  input  logic [NUM_FUNCS-1:0]      expired,
  input  logic [TAG_W-1:0]          vtime,

  // copy I read
  output logic                      read_en,
  output logic [FUNC_W-1:0]         read_func,
  input  logic [TAG_W-1:0]          copy_i_tag,
  input  logic [RECIP_W-1:0]        copy_i_recip,
  input  logic                      copy_i_corr,
  input  logic                      copy_i_uncorr,

  // copy G read for a repair
  output logic                      repair_read_en,
  output logic [FUNC_W-1:0]         repair_read_func,
  input  logic [TAG_W-1:0]          copy_g_tag,
  input  logic [RECIP_W-1:0]        copy_g_recip,
  input  logic                      copy_g_uncorr,

  // rebuilt word, to both copies
  output logic                      repair_write_valid,
  output logic [FUNC_W-1:0]         repair_write_func,
  output logic [TAG_W-1:0]          repair_write_tag,
  output logic [RECIP_W-1:0]        repair_write_recip,
  input  logic                      repair_write_ack,

  output logic                      start_block,
  output logic                      grant_inhibit,

  // sorter leaf port A
  output logic                      wa_valid,
  output logic [FUNC_W-1:0]         wa_func,
  output logic [TAG_W-1:0]          wa_tag,
  output logic [1:0]                wa_class,
  output logic [DCRED_W-1:0]        wa_dcred,

  // reports
  output logic                      st_corr,
  output logic                      st_lost,
  output logic [FUNC_W-1:0]         st_lost_func
);

  // 257 * 65280 is below 2^24
  localparam int STEP_W = 24;
  localparam int QUEUE_DEPTH = 3;

  typedef enum logic [2:0] {
    REPAIR_IDLE,
    REPAIR_INHIBIT,
    REPAIR_READ,
    REPAIR_CAPTURE,
    REPAIR_JOIN,
    REPAIR_WAIT
  } repair_state_t;

  repair_state_t         repair_state;
  logic [1:0]            queue_count;
  logic [FUNC_W-1:0]     queue_func [QUEUE_DEPTH];
  logic [1:0]            queue_cls [QUEUE_DEPTH];
  logic [DCRED_W-1:0]    queue_dcred [QUEUE_DEPTH];
  logic                  queue_push;
  logic                  queue_pop;
  logic [TAG_W-1:0]      repair_tag;
  logic [RECIP_W-1:0]    repair_recip;
  logic                  repair_uncorr;
  logic                  repair_join;

  logic                  t2_valid;
  logic [FUNC_W-1:0]     t2_func;
  logic [1:0]            t2_cls;
  logic [DCRED_W-1:0]    t2_dcred;

  logic                  t3_valid;
  logic                  t3_repair;
  logic [FUNC_W-1:0]     t3_func;
  logic [1:0]            t3_cls;
  logic [DCRED_W-1:0]    t3_dcred;
  logic [TAG_W-1:0]      t3_tag;
  logic [RECIP_W-1:0]    t3_recip;
  logic                  t3_corr;
  logic                  t3_uncorr;
  logic                  t3_expired;
  logic [NUM_FUNCS_MAX-1:0] expired_all;
  logic                  t3_lost;
  logic [TAG_W-1:0]      t3_start;
  logic [RECIP_W-1:0]    t3_recip_used;

  logic                  t4_valid;
  logic                  t4_repair;
  logic [FUNC_W-1:0]     t4_func;
  logic [1:0]            t4_cls;
  logic [DCRED_W-1:0]    t4_dcred;
  logic [TAG_W-1:0]      t4_start;
  logic [RECIP_W-1:0]    t4_recip;
  logic [COST_W-1:0]     t4_cost;
  logic [STEP_W-1:0]     t4_step;

  logic                  t5_valid;
  logic                  t5_repair;
  logic [FUNC_W-1:0]     t5_func;
  logic [1:0]            t5_cls;
  logic [DCRED_W-1:0]    t5_dcred;
  logic [TAG_W-1:0]      t5_start;
  logic [STEP_W-1:0]     t5_step;

  // copy I read in the start cycle
  assign read_en = start_valid;
  assign read_func = start_func;

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    t2_func <= start_func;
    t2_cls <= start_cls;
    t2_dcred <= start_dcred;
  end

  // T2 decode, or a repaired head rejoining
  assign repair_join = repair_state == REPAIR_JOIN;

  always_ff @(posedge clk) begin
    if (rst) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= t2_valid || repair_join;
    end
  end

  // padded to 128 functions, so that a function number at or above NUM_FUNCS reads not expired
  assign expired_all = NUM_FUNCS_MAX'(expired);

  always_ff @(posedge clk) begin
    if (repair_join) begin
      t3_repair <= 1'b1;
      t3_func <= queue_func[0];
      t3_cls <= queue_cls[0];
      t3_dcred <= queue_dcred[0];
      t3_tag <= repair_tag;
      t3_recip <= repair_recip;
      t3_uncorr <= repair_uncorr;
      t3_expired <= expired_all[queue_func[0]];
    end else begin
      t3_repair <= 1'b0;
      t3_func <= t2_func;
      t3_cls <= t2_cls;
      t3_dcred <= t2_dcred;
      t3_tag <= copy_i_tag;
      t3_recip <= copy_i_recip;
      t3_uncorr <= copy_i_uncorr;
      t3_expired <= expired_all[t2_func];
    end
    t3_corr <= copy_i_corr;
  end

  // T3 start tag. With both copies lost the head starts at virtual time with weight 1.
  assign queue_push = t3_valid && !t3_repair && t3_uncorr;
  assign t3_lost = t3_valid && t3_repair && t3_uncorr;
  assign t3_start = (t3_expired || t3_lost) ? vtime : tag_max(vtime, t3_tag);
  assign t3_recip_used = t3_lost ? RECIP_ONE : t3_recip;

  always_ff @(posedge clk) begin
    if (rst) begin
      t4_valid <= 1'b0;
    end else begin
      t4_valid <= t3_valid && !queue_push;
    end
  end

  always_ff @(posedge clk) begin
    t4_repair <= t3_repair;
    t4_func <= t3_func;
    t4_cls <= t3_cls;
    t4_dcred <= t3_dcred;
    t4_start <= t3_start;
    t4_recip <= t3_recip_used;
    t4_cost <= t3_dcred + COST_W'(1);
  end

  assign st_corr = t3_valid && (t3_repair ? !t3_uncorr : t3_corr);
  assign st_lost = t3_lost;
  assign st_lost_func = t3_func;

  // T4 cost times reciprocal
  assign t4_step = STEP_W'(t4_cost * t4_recip);

  // T5 finish tag
  always_ff @(posedge clk) begin
    if (rst) begin
      t5_valid <= 1'b0;
    end else begin
      t5_valid <= t4_valid;
    end
  end

  always_ff @(posedge clk) begin
    t5_repair <= t4_repair;
    t5_func <= t4_func;
    t5_cls <= t4_cls;
    t5_dcred <= t4_dcred;
    t5_start <= t4_start;
    t5_step <= t4_step;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wa_valid <= 1'b0;
    end else begin
      wa_valid <= t5_valid;
    end
  end

  always_ff @(posedge clk) begin
    wa_func <= t5_func;
    wa_tag <= t5_start + TAG_W'(t5_step);
    wa_class <= t5_cls;
    wa_dcred <= t5_dcred;
  end

  // repair queue
  assign queue_pop = repair_state == REPAIR_WAIT && t5_valid && t5_repair;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      for (int k = 0; k < QUEUE_DEPTH - 1; k++) begin
        queue_func[k] <= queue_func[k + 1];
        queue_cls[k] <= queue_cls[k + 1];
        queue_dcred[k] <= queue_dcred[k + 1];
      end
    end
    if (queue_push) begin
      queue_func[queue_count - {1'b0, queue_pop}] <= t3_func;
      queue_cls[queue_count - {1'b0, queue_pop}] <= t3_cls;
      queue_dcred[queue_count - {1'b0, queue_pop}] <= t3_dcred;
    end
  end

  // Starts already in flight when the first bad word shows can add two more heads to the queue.
  assign start_block = queue_count != 2'd0 || queue_push;

  // repair of the queue head
  always_ff @(posedge clk) begin
    if (rst) begin
      repair_state <= REPAIR_IDLE;
    end else begin
      case (repair_state)
        REPAIR_IDLE: begin
          if (queue_count != 2'd0 || queue_push) begin
            repair_state <= REPAIR_INHIBIT;
          end
        end
        REPAIR_INHIBIT: begin
          repair_state <= REPAIR_READ;
        end
        REPAIR_READ: begin
          repair_state <= REPAIR_CAPTURE;
        end
        REPAIR_CAPTURE: begin
          repair_state <= REPAIR_JOIN;
        end
        REPAIR_JOIN: begin
          repair_state <= REPAIR_WAIT;
        end
        REPAIR_WAIT: begin
          if (queue_pop) begin
            repair_state <= REPAIR_IDLE;
          end
        end
        default: begin
          repair_state <= REPAIR_IDLE;
        end
      endcase
    end
  end

  // The grant register stays empty in the cycle after the inhibit, which frees copy G's port.
  assign grant_inhibit = repair_state == REPAIR_INHIBIT;
  assign repair_read_en = repair_state == REPAIR_READ;
  assign repair_read_func = queue_func[0];

  always_ff @(posedge clk) begin
    if (repair_state == REPAIR_CAPTURE) begin
      repair_tag <= copy_g_tag;
      repair_recip <= copy_g_recip;
      repair_uncorr <= copy_g_uncorr;
    end
  end

  // Rebuilt word. Its last finish tag is not read again before the grant that empties the
  // function rewrites it, so we keep copy G's. The write is requested at T4, and no grant-loop
  // write can come at T5 because of the grant cycle given up for the read, so the word is in
  // both copies by the time the leaf is written.
  always_ff @(posedge clk) begin
    if (rst) begin
      repair_write_valid <= 1'b0;
    end else if (t3_valid && t3_repair) begin
      repair_write_valid <= 1'b1;
    end else if (repair_write_ack) begin
      repair_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (t3_valid && t3_repair) begin
      repair_write_func <= t3_func;
      repair_write_tag <= t3_tag;
      repair_write_recip <= t3_recip_used;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(queue_push && queue_count == 2'(QUEUE_DEPTH)));
      assert (!(repair_join && t2_valid));
      assert (!(t5_valid && t5_repair && repair_write_valid && !repair_write_ack));
    end
  end

endmodule
