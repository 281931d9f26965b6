// We keep each function's last finish tag and weight reciprocal in two copies. Copy I serves the
// intake tag path and copy G the grant loop, and each side reads the other copy to rebuild a word
// it cannot correct. This module is the only writer, and the walk after reset, grant-loop writes,
// repair writes and weight changes of idle functions all go to the same row of both copies. A
// weight for a function with a head or grant in flight waits in a pending register until the
// grant loop tags that function's next head.
module wfq_func_state
  import wfq_pkg::*;
#(
  parameter int NUM_FUNCS = NUM_FUNCS_MAX
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  output logic                      init_done,

  // copy I reads
  input  logic                      intake_read_en,
  input  logic [FUNC_W-1:0]         intake_read_func,
  input  logic                      grant_repair_read_en,
  input  logic [FUNC_W-1:0]         grant_repair_read_func,
  output logic [TAG_W-1:0]          copy_i_tag,
  output logic [RECIP_W-1:0]        copy_i_recip,
  output logic                      copy_i_corr,
  output logic                      copy_i_uncorr,

  // copy G reads
  input  logic                      grant_read_en,
  input  logic [FUNC_W-1:0]         grant_read_func,
  input  logic                      intake_repair_read_en,
  input  logic [FUNC_W-1:0]         intake_repair_read_func,
  output logic [TAG_W-1:0]          copy_g_tag,
  output logic [RECIP_W-1:0]        copy_g_recip,
  output logic                      copy_g_corr,
  output logic                      copy_g_uncorr,

  // writes of the tag units
  input  logic                      grant_write_valid,
  input  logic [FUNC_W-1:0]         grant_write_func,
  input  logic [TAG_W-1:0]          grant_write_tag,
  input  logic [RECIP_W-1:0]        grant_write_recip,
  input  logic                      repair_write_valid,
  input  logic [FUNC_W-1:0]         repair_write_func,
  input  logic [TAG_W-1:0]          repair_write_tag,
  input  logic [RECIP_W-1:0]        repair_write_recip,
  output logic                      repair_write_ack,

  // pending weights, looked up and cleared by the grant loop
  input  logic                      pend_query_valid,
  input  logic [FUNC_W-1:0]         pend_query_func,
  output logic                      pend_hit,
  output logic [RECIP_W-1:0]        pend_recip,

  // weight from configuration
  input  logic                      wt_req,
  input  logic [FUNC_W-1:0]         wt_func,
  input  logic [RECIP_W-1:0]        wt_recip,
  output logic                      wt_ack,

  // heads and grants in flight
  input  logic [NUM_FUNCS-1:0]      busy_vec,
  input  logic                      gr_valid,
  input  logic [FUNC_W-1:0]         gr_func,
  input  logic [4:0]                stall_func_valid,
  input  logic [4:0][FUNC_W-1:0]    stall_func,
  input  logic [TAG_W-1:0]          vtime,

  // port reservations
  input  logic                      intake_start_block,
  input  logic                      grant_start_block,
  input  logic                      intake_grant_inhibit,
  output logic                      start_block,
  output logic                      grant_inhibit,

  // reports
  input  logic                      intake_corr,
  input  logic                      intake_lost,
  input  logic [FUNC_W-1:0]         intake_lost_func,
  input  logic                      grant_corr,
  input  logic                      grant_lost,
  input  logic [FUNC_W-1:0]         grant_lost_func,
  output logic                      st_corr,
  output logic                      st_lost,
  output logic [FUNC_W-1:0]         st_lost_func
);

  typedef enum logic [2:0] {
    WEIGHT_IDLE,
    WEIGHT_CHECK,
    WEIGHT_WAIT,
    WEIGHT_LAND,
    WEIGHT_READ,
    WEIGHT_MERGE,
    WEIGHT_WRITE,
    WEIGHT_INHIBIT
  } weight_state_t;

  weight_state_t             weight_state;
  logic                      weight_copy_g;
  logic                      weight_in_flight;
  logic                      weight_read;
  logic                      weight_read_g;
  logic                      weight_write;
  logic                      pend_set;
  logic [TAG_W-1:0]          weight_tag;
  logic                      config_corr;
  logic                      config_lost;

  logic [5:0]                init_row;
  logic                      init_last;

  logic                      read_i_en;
  logic [FUNC_W-1:0]         read_i_func;
  logic                      read_i_high;
  logic [63:0]               word_i0;
  logic [63:0]               word_i1;
  logic [56:0]               data_i;

  logic                      read_g_en;
  logic [FUNC_W-1:0]         read_g_func;
  logic                      read_g_high;
  logic [63:0]               word_g0;
  logic [63:0]               word_g1;
  logic [56:0]               data_g;

  logic                      write_en;
  logic [1:0]                write_half;
  logic [5:0]                write_row;
  logic [TAG_W-1:0]          write_tag;
  logic [RECIP_W-1:0]        write_recip;
  logic [63:0]               write_code;
  logic [1:0]                store_half;
  logic [1:0]                store_write;
  logic [5:0]                store_row;
  logic [63:0]               store_code;
  logic                      store_clk;
  logic                      weight_merge;
  logic                      weight_tag_clk;

  logic [NUM_FUNCS-1:0]      pend_valid;
  logic [NUM_FUNCS-1:0][RECIP_W-1:0] pend_table;

  // padded to 128 functions for lookups, as in queue control
  logic [NUM_FUNCS_MAX-1:0]  pend_valid_all;
  logic [NUM_FUNCS_MAX-1:0][RECIP_W-1:0] pend_table_all;
  logic [NUM_FUNCS_MAX-1:0]  busy_all;
  logic                      pend_query_known;
  logic                      wt_known;

  logic                      intake_lost_wait;
  logic [FUNC_W-1:0]         intake_lost_wait_func;
  logic                      config_lost_wait;
  logic                      config_behind;
  logic [FUNC_W-1:0]         config_lost_wait_func;

  // walk after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      init_row <= '0;
      init_last <= 1'b0;
      init_done <= 1'b0;
    end else begin
      if (!init_last) begin
        init_row <= init_row + 6'd1;
        init_last <= init_row == 6'd63;
      end
      init_done <= init_last;
    end
  end

  // copy I read port
  assign weight_read = weight_state == WEIGHT_READ && !weight_copy_g && !grant_repair_read_en;
  // No macro is clocked in reset, when the grant and intake registers that start reads are
  // not yet cleared.
  assign read_i_en = !rst && (grant_repair_read_en || weight_read || intake_read_en);

  always_comb begin
    if (grant_repair_read_en) begin
      read_i_func = grant_repair_read_func;
    end else if (weight_read) begin
      read_i_func = wt_func;
    end else begin
      read_i_func = intake_read_func;
    end
  end

  // copy G read port
  assign weight_read_g = weight_state == WEIGHT_READ && weight_copy_g && !intake_repair_read_en;
  assign read_g_en = !rst && (intake_repair_read_en || weight_read_g || grant_read_en);

  always_comb begin
    if (intake_repair_read_en) begin
      read_g_func = intake_repair_read_func;
    end else if (weight_read_g) begin
      read_g_func = wt_func;
    end else begin
      read_g_func = grant_read_func;
    end
  end

  always_ff @(posedge clk) begin
    if (read_i_en) begin
      read_i_high <= read_i_func[6];
    end
    if (read_g_en) begin
      read_g_high <= read_g_func[6];
    end
  end

  // write owner, the walk first
  always_comb begin
    write_en = 1'b1;
    write_half = 2'b11;
    write_row = init_row;
    write_tag = '0;
    write_recip = RECIP_ONE;
    repair_write_ack = 1'b0;
    weight_write = 1'b0;
    if (init_last) begin
      if (grant_write_valid) begin
        write_half = grant_write_func[6] ? 2'b10 : 2'b01;
        write_row = grant_write_func[5:0];
        write_tag = grant_write_tag;
        write_recip = grant_write_recip;
      end else if (repair_write_valid) begin
        write_half = repair_write_func[6] ? 2'b10 : 2'b01;
        write_row = repair_write_func[5:0];
        write_tag = repair_write_tag;
        write_recip = repair_write_recip;
        repair_write_ack = 1'b1;
      end else if (weight_state == WEIGHT_WRITE) begin
        write_half = wt_func[6] ? 2'b10 : 2'b01;
        write_row = wt_func[5:0];
        write_tag = weight_tag;
        write_recip = wt_recip;
        weight_write = 1'b1;
      end else begin
        write_en = 1'b0;
      end
    end
  end

  wfq_ecc_enc u_encode (
    .data ({9'd0, write_recip, write_tag}),
    .code (write_code)
  );

  // The encoded word is registered before the register files, because copy I and copy G sit at
  // opposite ends of the block. A write therefore lands at the end of the cycle after its request.
  always_ff @(posedge clk) begin
    if (rst) begin
      store_half <= '0;
    end else begin
      store_half <= write_en ? write_half : 2'b00;
    end
  end

  // The row and word are used only with a write half set, so they load only with a write.
  wfq_clock_gate u_store_gate (
    .clk        (clk),
    .enable     (write_en),
    .test_enable(scan_en),
    .gated_clk  (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_row <= write_row;
    store_code <= write_code;
  end

  assign store_write = rst ? 2'b00 : store_half;

  // copy I, functions 0-63 and 64-127
  wfq_state_rf u_copy_i0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_i_en && !read_i_func[6]),
    .read_addr  (read_i_func[5:0]),
    .read_data  (word_i0),
    .write_en   (store_write[0]),
    .write_addr (store_row),
    .write_data (store_code)
  );

  wfq_state_rf u_copy_i1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_i_en && read_i_func[6]),
    .read_addr  (read_i_func[5:0]),
    .read_data  (word_i1),
    .write_en   (store_write[1]),
    .write_addr (store_row),
    .write_data (store_code)
  );

  // copy G, functions 0-63 and 64-127
  wfq_state_rf u_copy_g0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_g_en && !read_g_func[6]),
    .read_addr  (read_g_func[5:0]),
    .read_data  (word_g0),
    .write_en   (store_write[0]),
    .write_addr (store_row),
    .write_data (store_code)
  );

  wfq_state_rf u_copy_g1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_g_en && read_g_func[6]),
    .read_addr  (read_g_func[5:0]),
    .read_data  (word_g1),
    .write_en   (store_write[1]),
    .write_addr (store_row),
    .write_data (store_code)
  );

  // decoded read ports
  wfq_ecc_dec u_decode_i (
    .code       (read_i_high ? word_i1 : word_i0),
    .data       (data_i),
    .err_corr   (copy_i_corr),
    .err_uncorr (copy_i_uncorr)
  );

  wfq_ecc_dec u_decode_g (
    .code       (read_g_high ? word_g1 : word_g0),
    .data       (data_g),
    .err_corr   (copy_g_corr),
    .err_uncorr (copy_g_uncorr)
  );

  assign copy_i_tag = data_i[31:0];
  assign copy_i_recip = data_i[47:32];
  assign copy_g_tag = data_g[31:0];
  assign copy_g_recip = data_g[47:32];

  // pending weights
  assign pend_valid_all = NUM_FUNCS_MAX'(pend_valid);
  assign pend_table_all = (NUM_FUNCS_MAX * RECIP_W)'(pend_table);
  assign busy_all = NUM_FUNCS_MAX'(busy_vec);
  assign pend_query_known = {1'b0, pend_query_func} < 8'(NUM_FUNCS);
  assign wt_known = {1'b0, wt_func} < 8'(NUM_FUNCS);

  assign pend_hit = pend_valid_all[pend_query_func];
  assign pend_recip = pend_table_all[pend_query_func];
  assign pend_set = weight_state == WEIGHT_CHECK && weight_in_flight;

  // A set in the cycle of a lookup wins, because that lookup did not see the new weight.
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= '0;
    end else begin
      if (pend_query_valid && pend_query_known) begin
        pend_valid[pend_query_func] <= 1'b0;
      end
      if (pend_set && wt_known) begin
        pend_valid[wt_func] <= 1'b1;
      end
    end
  end

  // A pending weight is set once per configuration write, so each function's entry has its own
  // clock gate.
  for (genvar i = 0; i < NUM_FUNCS; i++) begin : g_pend
    logic               pend_load;
    logic               pend_clk;
    logic [RECIP_W-1:0] pend_entry;

    assign pend_load = pend_set && wt_func == FUNC_W'(i);

    wfq_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (pend_load),
      .test_enable(scan_en),
      .gated_clk  (pend_clk)
    );

    always_ff @(posedge pend_clk) begin
      pend_entry <= wt_recip;
    end

    assign pend_table[i] = pend_entry;
  end

  // Grants of this cycle and the last three still look up the pending weight four cycles after
  // the grant. An older grant has looked it up, and its write lands by the end of the cycle
  // after next, before our read three cycles after the check.
  always_comb begin
    weight_in_flight = busy_all[wt_func] || (gr_valid && gr_func == wt_func);
    for (int k = 0; k < 3; k++) begin
      weight_in_flight = weight_in_flight || (stall_func_valid[k] && stall_func[k] == wt_func);
    end
  end

  // weight apply
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_state <= WEIGHT_IDLE;
    end else begin
      case (weight_state)
        WEIGHT_IDLE: begin
          if (wt_req) begin
            weight_state <= WEIGHT_CHECK;
          end
        end
        WEIGHT_CHECK: begin
          weight_state <= weight_in_flight ? WEIGHT_IDLE : WEIGHT_WAIT;
        end
        WEIGHT_WAIT: begin
          weight_state <= WEIGHT_LAND;
        end
        WEIGHT_LAND: begin
          weight_state <= WEIGHT_READ;
        end
        // An intake repair may take copy G's port in the cycle that the inhibit freed. We then
        // inhibit once more, because the grant register fills again in the next cycle.
        WEIGHT_READ: begin
          if (weight_read || weight_read_g) begin
            weight_state <= WEIGHT_MERGE;
          end else if (weight_copy_g) begin
            weight_state <= WEIGHT_INHIBIT;
          end
        end
        WEIGHT_MERGE: begin
          weight_state <= (copy_i_uncorr && !weight_copy_g) ? WEIGHT_INHIBIT : WEIGHT_WRITE;
        end
        WEIGHT_INHIBIT: begin
          weight_state <= WEIGHT_READ;
        end
        WEIGHT_WRITE: begin
          if (weight_write) begin
            weight_state <= WEIGHT_IDLE;
          end
        end
        default: begin
          weight_state <= WEIGHT_IDLE;
        end
      endcase
    end
  end

  // Set when copy I's word proves uncorrectable, so that the read and the merge are made again
  // from copy G.
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_copy_g <= 1'b0;
    end else if (weight_state == WEIGHT_MERGE) begin
      weight_copy_g <= copy_i_uncorr && !weight_copy_g;
    end
  end

  // last finish tag of the better copy
  assign weight_merge = weight_state == WEIGHT_MERGE;

  wfq_clock_gate u_weight_tag_gate (
    .clk        (clk),
    .enable     (weight_merge),
    .test_enable(scan_en),
    .gated_clk  (weight_tag_clk)
  );

  always_ff @(posedge weight_tag_clk) begin
    if (!weight_copy_g) begin
      weight_tag <= copy_i_tag;
    end else if (!copy_g_uncorr) begin
      weight_tag <= copy_g_tag;
    end else begin
      weight_tag <= vtime;
    end
  end

  assign config_corr = weight_merge && (weight_copy_g ? !copy_g_uncorr : copy_i_corr);
  assign config_lost = weight_merge && weight_copy_g && copy_g_uncorr;

  assign wt_ack = pend_set || weight_write;

  // No intake tag path starts until an idle function's new word is written, and a read of copy G
  // for it gives up one grant cycle.
  assign start_block = intake_start_block || grant_start_block || weight_state != WEIGHT_IDLE;
  assign grant_inhibit = intake_grant_inhibit || weight_state == WEIGHT_INHIBIT;

  // Reports. Lost words go out one a cycle with the grant loop's first, and a later one waits in
  // a register of its own source.
  assign config_behind = grant_lost || intake_lost || intake_lost_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_corr <= 1'b0;
      st_lost <= 1'b0;
      intake_lost_wait <= 1'b0;
      config_lost_wait <= 1'b0;
    end else begin
      st_corr <= intake_corr || grant_corr || config_corr;
      st_lost <= grant_lost || intake_lost || intake_lost_wait || config_lost || config_lost_wait;
      intake_lost_wait <= grant_lost ? intake_lost || intake_lost_wait
                                     : intake_lost && intake_lost_wait;
      config_lost_wait <= config_behind ? config_lost || config_lost_wait
                                        : config_lost && config_lost_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (intake_lost) begin
      intake_lost_wait_func <= intake_lost_func;
    end
    if (config_lost) begin
      config_lost_wait_func <= wt_func;
    end
    if (grant_lost) begin
      st_lost_func <= grant_lost_func;
    end else if (intake_lost_wait) begin
      st_lost_func <= intake_lost_wait_func;
    end else if (intake_lost) begin
      st_lost_func <= intake_lost_func;
    end else if (config_lost_wait) begin
      st_lost_func <= config_lost_wait_func;
    end else begin
      st_lost_func <= wt_func;
    end
  end

  // read port sharing
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(intake_read_en && grant_repair_read_en));
      assert (!(grant_read_en && intake_repair_read_en));
      assert (!(weight_state == WEIGHT_READ && intake_read_en));
      assert (!(weight_read_g && grant_read_en));
    end
  end

endmodule
