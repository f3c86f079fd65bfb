// Quantizer array top

module qnt
  import qnt_pkg::*;
(
  // clocks and resets
  input  logic              clk,
  input  logic              ring_clk,
  input  logic              rst_n,
  input  logic              ring_rst_n,

  // coefficient stream
  input  logic              coef_valid,
  output logic              coef_ready,
  input  logic [127:0]      coef_data,
  input  logic [1:0]        coef_cand,
  input  logic              coef_cand_last,
  input  logic              coef_last,
  input  logic [1:0]        coef_size,
  input  logic [1:0]        coef_comp,
  input  logic              coef_list,
  input  logic [6:0]        coef_qp,
  input  logic [3:0]        coef_x,
  input  logic [3:0]        coef_y,
  input  logic              coef_qg_first,
  input  logic              coef_cu_last,
  input  logic [3:0]        coef_cu_x,
  input  logic [3:0]        coef_cu_y,
  input  logic [3:0]        coef_cu_w,
  input  logic [3:0]        coef_cu_h,
  input  logic              coef_ctu_first,
  input  logic              coef_row_first,
  input  logic [6:0]        coef_above_qp,
  input  logic              coef_above_avail,
  input  logic              coef_skip,

  // result record
  output logic              res_valid,
  output logic [1:0]        res_winner,
  output logic [6:0]        res_qp,
  output logic [6:0]        res_dqp,
  output logic              res_coded,
  output logic              res_error,

  // level stream
  output logic              lvl_valid,
  output logic [127:0]      lvl_data,
  output logic              lvl_first,
  output logic              lvl_last,

  // ring
  input  logic              ring_in_valid,
  input  logic [47:0]       ring_in_data,
  output logic              ring_out_valid,
  output logic [47:0]       ring_out_data,

  // scan and test
  input  logic [15:0]       scan_in,
  output logic [15:0]       scan_out,
  input  logic              scan_in_ring,
  output logic              scan_out_ring,
  input  logic              scan_en,
  output logic              scan_en_out,
  input  logic              test_mode,
  output logic              test_mode_out
);

  // resets
  logic rst;
  logic ring_rst;

  qnt_reset_sync u_reset_core (
    .clk      (clk),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .rst      (rst)
  );

  qnt_reset_sync u_reset_ring (
    .clk      (ring_clk),
    .rst_n_pin(ring_rst_n),
    .test_mode(test_mode),
    .rst      (ring_rst)
  );

  // scan is stitched after synthesis
  assign scan_out = '0;
  assign scan_out_ring = 1'b0;
  assign scan_en_out = scan_en;
  assign test_mode_out = test_mode;

  // read and write cycles alternate
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // coefficient port registers
  logic              ready_q;
  logic              in_take;
  logic [127:0]      in_data;
  logic [1:0]        in_cand;
  logic              in_cand_last;
  logic              in_last;
  logic [1:0]        in_size;
  logic [1:0]        in_comp;
  logic              in_list;
  logic [6:0]        in_qp;
  logic [3:0]        in_x;
  logic [3:0]        in_y;
  logic              in_qg_first;
  logic              in_cu_last;
  logic [3:0]        in_cu_x;
  logic [3:0]        in_cu_y;
  logic [3:0]        in_cu_w;
  logic [3:0]        in_cu_h;
  logic              in_ctu_first;
  logic              in_row_first;
  logic [6:0]        in_above_qp;
  logic              in_above_avail;
  logic              in_skip;

  assign coef_ready = ready_q & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_take <= 1'b0;
    end else begin
      in_take <= coef_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= coef_data;
    in_cand <= coef_cand;
    in_cand_last <= coef_cand_last;
    in_last <= coef_last;
    in_size <= coef_size;
    in_comp <= coef_comp;
    in_list <= coef_list;
    in_qp <= coef_qp;
    in_x <= coef_x;
    in_y <= coef_y;
    in_qg_first <= coef_qg_first;
    in_cu_last <= coef_cu_last;
    in_cu_x <= coef_cu_x;
    in_cu_y <= coef_cu_y;
    in_cu_w <= coef_cu_w;
    in_cu_h <= coef_cu_h;
    in_ctu_first <= coef_ctu_first;
    in_row_first <= coef_row_first;
    in_above_qp <= coef_above_qp;
    in_above_avail <= coef_above_avail;
    in_skip <= coef_skip;
  end

  // ring node and crossing
  logic         xfer_req;
  logic         xfer_is_weight;
  config_t      xfer_config;
  logic [5:0]   xfer_weight_addr;
  logic [255:0] xfer_weight_data;
  logic         xfer_ack;
  logic         cfg_valid;
  config_t      cfg_received;
  logic         cfg_taken;
  logic         wt_valid;
  logic [5:0]   wt_addr;
  logic [255:0] wt_data;
  logic         active_bank;

  qnt_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_in_reset   (rst),
    .core_bank       (active_bank),
    .core_cfg_taken  (cfg_taken),
    .xfer_req        (xfer_req),
    .xfer_is_weight  (xfer_is_weight),
    .xfer_config     (xfer_config),
    .xfer_weight_addr(xfer_weight_addr),
    .xfer_weight_data(xfer_weight_data),
    .xfer_ack        (xfer_ack)
  );

  qnt_cfg_rx u_cfg_rx (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .xfer_req        (xfer_req),
    .xfer_is_weight  (xfer_is_weight),
    .xfer_config     (xfer_config),
    .xfer_weight_addr(xfer_weight_addr),
    .xfer_weight_data(xfer_weight_data),
    .xfer_ack        (xfer_ack),
    .cfg_valid       (cfg_valid),
    .cfg_received    (cfg_received),
    .cfg_taken       (cfg_taken),
    .wt_valid        (wt_valid),
    .wt_addr         (wt_addr),
    .wt_data         (wt_data)
  );

  // coefficient input
  logic             block_push;
  block_desc_t      block_data;
  logic             cand_push;
  cand_entry_t      cand_data;
  logic [2:0]       block_count;
  logic [3:0]       cand_count;
  logic [1:0]       set_release;
  logic [1:0][8:0]  wr_count;
  logic [1:0]       set_error;
  logic             cand_wr_en;
  logic             cand_wr_set;
  logic [7:0]       cand_wr_addr;
  logic [3:0][63:0] cand_wr_data;

  qnt_coef_in u_coef_in (
    .clk           (clk),
    .rst           (rst),
    .phase         (phase),
    .cfg_taken     (cfg_taken),
    .in_take       (in_take),
    .in_data       (in_data),
    .in_cand       (in_cand),
    .in_cand_last  (in_cand_last),
    .in_last       (in_last),
    .in_size       (in_size),
    .in_comp       (in_comp),
    .in_list       (in_list),
    .in_qp         (in_qp),
    .in_x          (in_x),
    .in_y          (in_y),
    .in_qg_first   (in_qg_first),
    .in_cu_last    (in_cu_last),
    .in_cu_x       (in_cu_x),
    .in_cu_y       (in_cu_y),
    .in_cu_w       (in_cu_w),
    .in_cu_h       (in_cu_h),
    .in_ctu_first  (in_ctu_first),
    .in_row_first  (in_row_first),
    .in_above_qp   (in_above_qp),
    .in_above_avail(in_above_avail),
    .in_skip       (in_skip),
    .ready_q       (ready_q),
    .block_push    (block_push),
    .block_data    (block_data),
    .cand_push     (cand_push),
    .cand_data     (cand_data),
    .block_count   (block_count),
    .cand_count    (cand_count),
    .set_release   (set_release),
    .wr_count      (wr_count),
    .set_error     (set_error),
    .wr_en         (cand_wr_en),
    .wr_set        (cand_wr_set),
    .wr_addr       (cand_wr_addr),
    .wr_data       (cand_wr_data)
  );

  // candidate buffers
  logic             cand_rd_en;
  logic             cand_rd_set;
  logic [7:0]       cand_rd_addr;
  logic [3:0][63:0] cand_rd_data;

  qnt_cand_buf u_cand_buf (
    .clk    (clk),
    .scan_en(scan_en),
    .wr_en  (cand_wr_en),
    .wr_set (cand_wr_set),
    .wr_addr(cand_wr_addr),
    .wr_data(cand_wr_data),
    .rd_en  (cand_rd_en),
    .rd_set (cand_rd_set),
    .rd_addr(cand_rd_addr),
    .rd_data(cand_rd_data)
  );

  // read control
  logic                          commit_codec;
  logic [4:0]                    commit_cb_offset;
  logic [4:0]                    commit_cr_offset;
  logic [CHROMA_ENTRIES*QP_W-1:0] commit_chroma_table;
  logic                          fetch_start;
  logic                          fetch_buffer;
  logic [1:0]                    fetch_size;
  logic [1:0]                    fetch_comp;
  logic                          fetch_list;
  logic                          fetch_busy;
  logic [1:0]                    loaded;
  logic                          map_valid;
  logic [6:0]                    map_qp;
  logic [1:0]                    map_comp;
  logic [1:0]                    map_size;
  logic [3:0]                    map_tag;
  logic                          map_out_valid;
  logic [6:0]                    map_out_qpp;
  logic [4:0]                    map_out_qbits;
  logic [2:0]                    map_out_rem;
  logic [3:0]                    map_out_tag;
  beat_token_t                   token;
  logic                          lane_valid;
  logic                          lane_first;
  logic                          lane_last;
  logic [LANES-1:0][COEF_W-1:0]  lane_coef;
  logic [4:0]                    lane_qbits;
  logic                          lane_inter;
  beat_token_t                   lane_token;
  logic [7:0]                    slot_free;
  logic                          cost_take;
  logic [6:0]                    cost_qpp;
  logic [LAMBDA_W-1:0]           cost_lambda;
  logic                          select_take;
  logic [1:0]                    sel_index;
  logic                          sel_last;
  logic [6:0]                    sel_qp;
  logic [2:0]                    sel_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  block_desc_t                   sel_block;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          sel_error;
  logic [LAMBDA_W-1:0]           sel_lambda;
  logic                          sel_codec;
  logic [1:0]                    sel_group;
  logic [6:0]                    sel_slice_qp;
  logic                          read_end;

  qnt_read_ctrl u_read_ctrl (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .phase              (phase),
    .block_push         (block_push),
    .block_data         (block_data),
    .cand_push          (cand_push),
    .cand_data          (cand_data),
    .block_count        (block_count),
    .cand_count         (cand_count),
    .wr_count           (wr_count),
    .set_error          (set_error),
    .set_release        (set_release),
    .cfg_received       (cfg_received),
    .active_bank        (active_bank),
    .commit_codec       (commit_codec),
    .commit_cb_offset   (commit_cb_offset),
    .commit_cr_offset   (commit_cr_offset),
    .commit_chroma_table(commit_chroma_table),
    .fetch_start        (fetch_start),
    .fetch_buffer       (fetch_buffer),
    .fetch_size         (fetch_size),
    .fetch_comp         (fetch_comp),
    .fetch_list         (fetch_list),
    .fetch_busy         (fetch_busy),
    .loaded             (loaded),
    .map_valid          (map_valid),
    .map_qp             (map_qp),
    .map_comp           (map_comp),
    .map_size           (map_size),
    .map_tag            (map_tag),
    .map_out_valid      (map_out_valid),
    .map_out_qpp        (map_out_qpp),
    .map_out_qbits      (map_out_qbits),
    .map_out_rem        (map_out_rem),
    .map_out_tag        (map_out_tag),
    .token              (token),
    .rd_en              (cand_rd_en),
    .rd_set             (cand_rd_set),
    .rd_addr            (cand_rd_addr),
    .rd_data            (cand_rd_data),
    .lane_valid         (lane_valid),
    .lane_first         (lane_first),
    .lane_last          (lane_last),
    .lane_coef          (lane_coef),
    .lane_qbits         (lane_qbits),
    .lane_inter         (lane_inter),
    .lane_token         (lane_token),
    .slot_free          (slot_free),
    .cost_take          (cost_take),
    .cost_qpp           (cost_qpp),
    .cost_lambda        (cost_lambda),
    .select_take        (select_take),
    .sel_index          (sel_index),
    .sel_last           (sel_last),
    .sel_qp             (sel_qp),
    .sel_slot           (sel_slot),
    .sel_block          (sel_block),
    .sel_error          (sel_error),
    .sel_lambda         (sel_lambda),
    .sel_codec          (sel_codec),
    .sel_group          (sel_group),
    .sel_slice_qp       (sel_slice_qp),
    .read_end           (read_end)
  );

  // weight store
  logic [LANES-1:0][WS_W-1:0] ws;

  qnt_weight u_weight (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .wt_valid     (wt_valid),
    .wt_addr      (wt_addr),
    .wt_data      (wt_data),
    .active_bank  (active_bank),
    .codec        (commit_codec),
    .cb_offset    (commit_cb_offset),
    .cr_offset    (commit_cr_offset),
    .chroma_table (commit_chroma_table),
    .fetch_start  (fetch_start),
    .fetch_buffer (fetch_buffer),
    .fetch_size   (fetch_size),
    .fetch_comp   (fetch_comp),
    .fetch_list   (fetch_list),
    .fetch_busy   (fetch_busy),
    .loaded       (loaded),
    .map_valid    (map_valid),
    .map_qp       (map_qp),
    .map_comp     (map_comp),
    .map_size     (map_size),
    .map_tag      (map_tag),
    .map_out_valid(map_out_valid),
    .map_out_qpp  (map_out_qpp),
    .map_out_qbits(map_out_qbits),
    .map_out_rem  (map_out_rem),
    .map_out_tag  (map_out_tag),
    .token        (token),
    .ws           (ws)
  );

  // quantizer lanes
  logic [LANES-1:0]              level_valid;
  logic [LANES-1:0][COEF_W-1:0]  level;
  logic [LANES-1:0]              sum_valid;
  logic [LANES-1:0][SE_LANE_W-1:0] sum_se;
  logic [LANES-1:0][R_LANE_W-1:0]  sum_r;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    qnt_lane u_lane (
      .clk      (clk),
      .rst      (rst),
      .in_valid (lane_valid),
      .in_first (lane_first),
      .in_last  (lane_last),
      .in_coef  (lane_coef[k]),
      .in_ws    (ws[k]),
      .in_qbits (lane_qbits),
      .in_inter (lane_inter),
      .lvl_valid(level_valid[k]),
      .lvl_level(level[k]),
      .sum_valid(sum_valid[k]),
      .sum_se   (sum_se[k]),
      .sum_r    (sum_r[k])
    );
  end

  // candidate cost
  logic        cost_valid;
  logic [55:0] cost_p;
  logic        cost_coded;

  assign cost_take = sum_valid[0];

  qnt_cost u_cost (
    .clk      (clk),
    .rst      (rst),
    .in_valid (cost_take),
    .in_se    (sum_se),
    .in_r     (sum_r),
    .in_qpp   (cost_qpp),
    .in_lambda(cost_lambda),
    .out_valid(cost_valid),
    .out_p    (cost_p),
    .out_coded(cost_coded)
  );

  // decision and QP tracking
  logic       rec_valid;
  logic [1:0] rec_winner;
  logic [6:0] rec_qp;
  logic [6:0] rec_dqp;
  logic       rec_coded;
  logic       rec_error;

  assign select_take = cost_valid;

  qnt_select u_select (
    .clk            (clk),
    .rst            (rst),
    .cfg_codec      (sel_codec),
    .cfg_group_log2 (sel_group),
    .cfg_slice_qp   (sel_slice_qp),
    .cfg_lambda     (sel_lambda),
    .cand_valid     (select_take),
    .cand_index     (sel_index),
    .cand_last      (sel_last),
    .cand_p         (cost_p),
    .cand_coded     (cost_coded),
    .cand_qp        (sel_qp),
    .blk_skip       (sel_block.skip),
    .blk_error      (sel_error),
    .blk_qg_first   (sel_block.qg_first),
    .blk_cu_last    (sel_block.cu_last),
    .blk_cu_x       (sel_block.cu_x),
    .blk_cu_y       (sel_block.cu_y),
    .blk_cu_w       (sel_block.cu_w),
    .blk_cu_h       (sel_block.cu_h),
    .blk_row_first  (sel_block.row_first),
    .blk_above_qp   (sel_block.above_qp),
    .blk_above_avail(sel_block.above_avail),
    .rec_valid      (rec_valid),
    .rec_winner     (rec_winner),
    .rec_qp         (rec_qp),
    .rec_dqp        (rec_dqp),
    .rec_coded      (rec_coded),
    .rec_error      (rec_error)
  );

  // level buffers
  logic             lvl_rd_en;
  logic [2:0]       lvl_rd_slot;
  logic [5:0]       lvl_rd_word;
  logic [3:0][63:0] lvl_rd_data;

  qnt_level_buf u_level_buf (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .lane_token(lane_token),
    .level     (level),
    .rd_en     (lvl_rd_en),
    .rd_slot   (lvl_rd_slot),
    .rd_word   (lvl_rd_word),
    .rd_data   (lvl_rd_data)
  );

  // records and streams
  logic res_valid_q;
  logic lvl_valid_q;

  qnt_east u_east (
    .clk        (clk),
    .rst        (rst),
    .phase      (phase),
    .select_take(select_take),
    .sel_index  (sel_index),
    .sel_last   (sel_last),
    .sel_slot   (sel_slot),
    .sel_skip   (sel_block.skip),
    .sel_size   (sel_block.size),
    .rec_valid  (rec_valid),
    .rec_winner (rec_winner),
    .rec_qp     (rec_qp),
    .rec_dqp    (rec_dqp),
    .rec_coded  (rec_coded),
    .rec_error  (rec_error),
    .res_valid_q(res_valid_q),
    .res_winner (res_winner),
    .res_qp     (res_qp),
    .res_dqp    (res_dqp),
    .res_coded  (res_coded),
    .res_error  (res_error),
    .lvl_valid_q(lvl_valid_q),
    .lvl_data   (lvl_data),
    .lvl_first  (lvl_first),
    .lvl_last   (lvl_last),
    .rd_en      (lvl_rd_en),
    .rd_slot    (lvl_rd_slot),
    .rd_word    (lvl_rd_word),
    .rd_data    (lvl_rd_data),
    .slot_free  (slot_free)
  );

  assign res_valid = res_valid_q & ~rst;
  assign lvl_valid = lvl_valid_q & ~rst;

`ifndef SYNTHESIS
  // record latency from the last candidate-buffer read of each block
  localparam int RECORD_BOUND = 28;

  int unsigned cycle;
  int unsigned read_stamp [16];
  int unsigned stamp_wp;
  int unsigned stamp_rp;
  int unsigned oldest;
  logic        waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
      stamp_wp <= 0;
      stamp_rp <= 0;
    end else begin
      cycle <= cycle + 1;
      if (read_end) begin
        read_stamp[stamp_wp % 16] <= cycle;
        stamp_wp <= stamp_wp + 1;
      end
      if (res_valid_q) begin
        stamp_rp <= stamp_rp + 1;
      end
    end
  end

  assign oldest = read_stamp[stamp_rp % 16];
  assign waiting = stamp_wp != stamp_rp;

  // a record sampled here left at the edge before
  assert property (@(posedge clk) disable iff (rst !== 1'b0) res_valid_q |-> waiting && (cycle - 1 - oldest <= RECORD_BOUND));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (waiting && !res_valid_q) |-> (cycle - 1 - oldest < RECORD_BOUND));

  // the chain fits the bound
  assert property (@(posedge clk) (3 + LANE_SUM_LAT + COST_LAT + SELECT_LAT + 1 <= RECORD_BOUND) && (LANES == BEAT_COEFS));

  // the lanes move together
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (level_valid == {LANES{level_valid[0]}}) && (sum_valid == {LANES{sum_valid[0]}}));

  // a block leaves select before the next one ends there
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(rec_valid && select_take && sel_last));
`endif

  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^{scan_in, scan_in_ring, cfg_valid};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
