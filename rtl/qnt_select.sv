// Candidate decision and group QP

module qnt_select
  import qnt_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_codec,
  input  logic [1:0]  cfg_group_log2,
  input  logic [6:0]  cfg_slice_qp,
  input  logic [27:0] cfg_lambda,
  input  logic        cand_valid,
  input  logic [1:0]  cand_index,
  input  logic        cand_last,
  input  logic [55:0] cand_p,
  input  logic        cand_coded,
  input  logic [6:0]  cand_qp,
  input  logic        blk_skip,
  input  logic        blk_error,
  input  logic        blk_qg_first,
  input  logic        blk_cu_last,
  input  logic [3:0]  blk_cu_x,
  input  logic [3:0]  blk_cu_y,
  input  logic [3:0]  blk_cu_w,
  input  logic [3:0]  blk_cu_h,
  input  logic        blk_row_first,
  input  logic [6:0]  blk_above_qp,
  input  logic        blk_above_avail,
  output logic        rec_valid,
  output logic [1:0]  rec_winner,
  output logic [6:0]  rec_qp,
  output logic [6:0]  rec_dqp,
  output logic        rec_coded,
  output logic        rec_error
);

  localparam int CANDS = 4;
  localparam int PAIRS = 6;
  localparam int CLASSES = 11;
  localparam int RATE_W = 33;
  localparam int DIFF_W = 57;

  // list the bit classes
  localparam int CLASS_BITS [CLASSES] = '{1, 3, 4, 5, 6, 7, 9, 11, 13, 15, 17};

  // pair the candidates
  localparam int PAIR_LOW [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH [PAIRS] = '{1, 2, 3, 2, 3, 3};

  function automatic int wrap_delta(input int difference, input bit vvc);
    int span;
    int half;
    int wrapped;
    span = vvc ? 76 : 64;
    half = vvc ? 38 : 32;
    wrapped = (difference + half) % span;
    if (wrapped < 0) begin
      wrapped += span;
    end
    return wrapped - half;
  endfunction

  function automatic int delta_bits(input int delta);
    int magnitude;
    int exponent;
    magnitude = delta < 0 ? -delta : delta;
    exponent = 0;
    for (int i = 1; i < 7; i++) begin
      if ((1 << i) <= magnitude - 4) begin
        exponent = i;
      end
    end
    if (magnitude == 0) begin
      return 1;
    end else if (magnitude <= 4) begin
      return magnitude + 2;
    end
    return 7 + 2 * exponent;
  endfunction

  // Both tables are indexed by {codec, q - pred} before the wrap, so the
  // bit class takes one lookup and stage 1 stays short.
  function automatic logic [511:0][CLASSES-1:0] class_table();
    logic [511:0][CLASSES-1:0] table_bits;
    int difference;
    int bits;
    for (int i = 0; i < 512; i++) begin
      difference = (i % 256 < 128) ? i % 256 : i % 256 - 256;
      bits = delta_bits(wrap_delta(difference, i >= 256));
      table_bits[i] = '0;
      for (int n = 0; n < CLASSES; n++) begin
        if (CLASS_BITS[n] == bits) begin
          table_bits[i][n] = 1'b1;
        end
      end
    end
    return table_bits;
  endfunction

  function automatic logic [511:0][6:0] delta_table();
    logic [511:0][6:0] table_delta;
    int difference;
    for (int i = 0; i < 512; i++) begin
      difference = (i % 256 < 128) ? i % 256 : i % 256 - 256;
      table_delta[i] = 7'(wrap_delta(difference, i >= 256));
    end
    return table_delta;
  endfunction

  localparam logic [511:0][CLASSES-1:0] CLASS_TABLE = class_table();
  localparam logic [511:0][6:0] DELTA_TABLE = delta_table();

  logic block_end;
  logic stored;
  logic opens;

  assign block_end = cand_valid & cand_last;
  assign stored = cand_valid & ~blk_skip;
  assign opens = blk_qg_first | blk_row_first;

  // store the candidates
  logic [55:0]      store_p [CANDS];
  logic [6:0]       store_qp [CANDS];
  logic [CANDS-1:0] store_coded;
  logic [CANDS-1:0] store_mask;
  logic [CANDS-1:0] arrived;

  always_ff @(posedge clk) begin
    if (stored) begin
      store_p[cand_index] <= cand_p;
      store_qp[cand_index] <= cand_qp;
      store_coded[cand_index] <= cand_coded;
    end
  end

  always_comb begin
    arrived = store_mask;
    if (stored) begin
      arrived[cand_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_mask <= '0;
    end else if (block_end) begin
      store_mask <= '0;
    end else begin
      store_mask <= arrived;
    end
  end

  // capture the block
  logic                    valid_1;
  logic [CANDS-1:0]        mask_1;
  logic                    skip_1;
  logic                    error_1;
  logic                    open_1;
  logic                    cu_last_1;
  logic                    codec_1;
  logic [3:0]              cu_x_1;
  logic [3:0]              cu_y_1;
  logic [3:0]              cu_w_1;
  logic [3:0]              cu_h_1;
  logic [RATE_W-1:0]       multiple_1 [CLASSES];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= block_end;
    end
  end

  always_ff @(posedge clk) begin
    if (block_end) begin
      mask_1 <= arrived;
      skip_1 <= blk_skip;
      error_1 <= blk_error;
      open_1 <= opens;
      cu_last_1 <= blk_cu_last;
      codec_1 <= cfg_codec;
      cu_x_1 <= blk_cu_x;
      cu_y_1 <= blk_cu_y;
      cu_w_1 <= blk_cu_w;
      cu_h_1 <= blk_cu_h;
      for (int n = 0; n < CLASSES; n++) begin
        multiple_1[n] <= RATE_W'(cfg_lambda) * RATE_W'(CLASS_BITS[n]);
      end
    end
  end

  // track the group QP
  logic       write_valid;
  logic [15:0] write_columns;
  logic [15:0] write_rows;
  logic [6:0] group_qp;
  logic       group_coded;
  logic [6:0] left_qp;
  logic [6:0] above_qp;
  logic [6:0] pred_qp;

  qnt_qp_tracker u_tracker (
    .clk             (clk),
    .rst             (rst),
    .cfg_codec       (cfg_codec),
    .cfg_group_log2  (cfg_group_log2),
    .cfg_slice_qp    (cfg_slice_qp),
    .blk_valid       (block_end),
    .blk_open        (opens),
    .blk_row_first   (blk_row_first),
    .blk_cu_x        (blk_cu_x),
    .blk_cu_y        (blk_cu_y),
    .blk_above_qp    (blk_above_qp),
    .blk_above_avail (blk_above_avail),
    .write_valid     (write_valid),
    .write_columns   (write_columns),
    .write_rows      (write_rows),
    .write_qp        (group_qp),
    .left_qp         (left_qp),
    .above_qp        (above_qp),
    .pred_qp         (pred_qp)
  );

  // count delta bits
  logic [9:0]              twice_delta [CANDS];
  logic [8:0]              class_index [CANDS];
  logic [CLASSES-1:0]      rate_class [CANDS];
  logic [6:0]              wrapped [CANDS];
  logic                    group_coded_now;
  logic [6:0]              group_qp_now;
  logic [CANDS-1:0]        applies;
  logic [CANDS-1:0]        legal;
  logic [CANDS-1:0]        eligible;
  logic [RATE_W-1:0]       rate_cost [CANDS];
  logic [6:0]              next_qp [CANDS];
  logic [6:0]              next_dqp [CANDS];
  logic [15:0]             columns;
  logic [15:0]             rows;

  always_comb begin
    group_coded_now = open_1 ? 1'b0 : group_coded;
    group_qp_now = open_1 ? pred_qp : group_qp;

    for (int i = 0; i < CANDS; i++) begin
      twice_delta[i] = {{2{store_qp[i][6]}}, store_qp[i], 1'b0} - {{3{left_qp[6]}}, left_qp} - {{3{above_qp[6]}}, above_qp};
      class_index[i] = {codec_1, twice_delta[i][8:1]};
      rate_class[i] = CLASS_TABLE[class_index[i]];
      wrapped[i] = DELTA_TABLE[class_index[i]];
      applies[i] = store_coded[i] & ~group_coded_now;

      rate_cost[i] = '0;
      for (int n = 0; n < CLASSES; n++) begin
        rate_cost[i] |= multiple_1[n] & {RATE_W{rate_class[i][n] & applies[i]}};
      end

      legal[i] = ($signed(store_qp[i]) >= -7'sd12) & (codec_1 | ($signed(store_qp[i]) <= 7'sd51));
      eligible[i] = mask_1[i] & ~skip_1 & ~error_1 & legal[i]
                  & (~store_coded[i] | open_1 | ~group_coded | (store_qp[i] == group_qp));
      next_qp[i] = applies[i] ? store_qp[i] : group_qp_now;
      next_dqp[i] = applies[i] ? wrapped[i] : 7'd0;
    end

    for (int k = 0; k < 16; k++) begin
      columns[k] = (5'(k) >= {1'b0, cu_x_1}) & (5'(k) <= {1'b0, cu_x_1} + {1'b0, cu_w_1});
      rows[k] = (5'(k) >= {1'b0, cu_y_1}) & (5'(k) <= {1'b0, cu_y_1} + {1'b0, cu_h_1});
    end
  end

  logic                    valid_2;
  logic [CANDS-1:0]        eligible_2;
  logic [CANDS-1:0]        coded_2;
  logic [RATE_W-1:0]       rate_cost_2 [CANDS];
  logic [DIFF_W-1:0]       difference_2 [PAIRS];
  logic [6:0]              next_qp_2 [CANDS];
  logic [6:0]              next_dqp_2 [CANDS];
  logic [6:0]              group_qp_2;
  logic                    group_coded_2;
  logic                    skip_2;
  logic                    error_2;
  logic                    cu_last_2;
  logic [15:0]             columns_2;
  logic [15:0]             rows_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    eligible_2 <= eligible;
    coded_2 <= store_coded;
    rate_cost_2 <= rate_cost;
    for (int p = 0; p < PAIRS; p++) begin
      difference_2[p] <= {1'b0, store_p[PAIR_LOW[p]]} - {1'b0, store_p[PAIR_HIGH[p]]};
    end
    next_qp_2 <= next_qp;
    next_dqp_2 <= next_dqp;
    group_qp_2 <= group_qp_now;
    group_coded_2 <= group_coded_now;
    skip_2 <= skip_1;
    error_2 <= error_1;
    cu_last_2 <= cu_last_1;
    columns_2 <= columns;
    rows_2 <= rows;
  end

  // pick the winner
  logic [PAIRS-1:0]  low_wins;
  logic [DIFF_W:0]   margin [PAIRS];
  logic [CANDS-1:0]  winner;
  logic              none;
  logic              winner_coded;
  logic [1:0]        winner_index;
  logic [6:0]        decided_qp;
  logic [6:0]        decided_dqp;

  always_comb begin
    // A tie counts as a win for the lower index.
    for (int p = 0; p < PAIRS; p++) begin
      margin[p] = {difference_2[p][DIFF_W-1], difference_2[p]}
                + (DIFF_W + 1)'(rate_cost_2[PAIR_LOW[p]])
                + ~(DIFF_W + 1)'(rate_cost_2[PAIR_HIGH[p]]);
      low_wins[p] = margin[p][DIFF_W];
    end

    for (int i = 0; i < CANDS; i++) begin
      winner[i] = eligible_2[i];
      for (int p = 0; p < PAIRS; p++) begin
        if (PAIR_HIGH[p] == i) begin
          winner[i] &= ~(eligible_2[PAIR_LOW[p]] & low_wins[p]);
        end
        if (PAIR_LOW[p] == i) begin
          winner[i] &= ~(eligible_2[PAIR_HIGH[p]] & ~low_wins[p]);
        end
      end
    end

    none = ~|eligible_2;
    winner_coded = |(winner & coded_2);
    winner_index = {winner[3] | winner[2], winner[3] | winner[1]};
    decided_qp = none ? group_qp_2 : 7'd0;
    decided_dqp = '0;
    for (int i = 0; i < CANDS; i++) begin
      decided_qp |= next_qp_2[i] & {7{winner[i]}};
      decided_dqp |= next_dqp_2[i] & {7{winner[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      rec_winner <= '0;
      rec_dqp <= '0;
      rec_coded <= 1'b0;
      rec_error <= 1'b0;
      group_qp <= '0;
      group_coded <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      rec_valid <= valid_2;
      write_valid <= valid_2 & cu_last_2;
      if (valid_2) begin
        rec_winner <= winner_index;
        rec_dqp <= decided_dqp;
        rec_coded <= winner_coded;
        rec_error <= error_2 | (none & ~skip_2);
        group_qp <= decided_qp;
        group_coded <= group_coded_2 | winner_coded;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      write_columns <= columns_2;
      write_rows <= rows_2;
    end
  end

  assign rec_qp = group_qp;

`ifndef SYNTHESIS
  // The tracker reads the map one cycle after the previous decision, so
  // blocks must end at least three cycles apart.
  block_spacing: assert property (@(posedge clk) disable iff (rst) block_end |-> !$past(block_end) && !$past(block_end, 2));
  skip_alone: assert property (@(posedge clk) disable iff (rst) cand_valid & blk_skip |-> cand_last);
  // The cost unit keeps P below 2^54, so P + lambda * B cannot saturate
  // and the comparison needs no clamp.
  cost_range: assert property (@(posedge clk) disable iff (rst) cand_valid & ~blk_skip |-> cand_p[55:54] == 2'b00);
`endif

endmodule
