// QP map and prediction

module qnt_qp_tracker
  import qnt_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_codec,
  input  logic [1:0]  cfg_group_log2,
  input  logic [6:0]  cfg_slice_qp,
  input  logic        blk_valid,
  input  logic        blk_open,
  input  logic        blk_row_first,
  input  logic [3:0]  blk_cu_x,
  input  logic [3:0]  blk_cu_y,
  input  logic [6:0]  blk_above_qp,
  input  logic        blk_above_avail,
  input  logic        write_valid,
  input  logic [15:0] write_columns,
  input  logic [15:0] write_rows,
  input  logic [6:0]  write_qp,
  output logic [6:0]  left_qp,
  output logic [6:0]  above_qp,
  output logic [6:0]  pred_qp
);

  logic [6:0] qp_map [16][16];
  logic [6:0] last_qp;
  logic [6:0] group_pred;
  logic       opened;

  // locate origin and neighbours
  logic [3:0]  origin_mask;
  logic [3:0]  origin_x;
  logic [3:0]  origin_y;
  logic [15:0] column;
  logic [15:0] row;
  logic [15:0] left_column;
  logic [15:0] above_row;

  always_comb begin
    origin_mask = ~((4'd2 << cfg_group_log2) - 4'd1);
    origin_x = blk_cu_x & origin_mask;
    origin_y = blk_cu_y & origin_mask;
    column = 16'd1 << origin_x;
    row = 16'd1 << origin_y;
    left_column = column >> 1;
    above_row = row >> 1;
  end

  // read both neighbours
  logic [6:0] left_entry;
  logic [6:0] above_entry;

  always_comb begin
    left_entry = '0;
    above_entry = '0;
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        left_entry |= qp_map[r][c] & {7{row[r] & left_column[c]}};
        above_entry |= qp_map[r][c] & {7{above_row[r] & column[c]}};
      end
    end
  end

  // bypass the pending write
  logic       left_hit;
  logic       above_hit;
  logic [6:0] last_now;
  logic [6:0] left_next;
  logic [6:0] above_next;

  always_comb begin
    left_hit = write_valid & (|(row & write_rows)) & (|(left_column & write_columns));
    above_hit = write_valid & (|(above_row & write_rows)) & (|(column & write_columns));
    if (blk_row_first) begin
      last_now = cfg_slice_qp;
    end else if (write_valid) begin
      last_now = write_qp;
    end else begin
      last_now = last_qp;
    end

    if (origin_x == 4'd0) begin
      left_next = last_now;
    end else if (left_hit) begin
      left_next = write_qp;
    end else begin
      left_next = left_entry;
    end

    if (origin_y == 4'd0) begin
      above_next = last_now;
    end else if (above_hit) begin
      above_next = write_qp;
    end else begin
      above_next = above_entry;
    end

    if (cfg_codec & blk_row_first & blk_above_avail) begin
      left_next = blk_above_qp;
      above_next = blk_above_qp;
    end

    if (!blk_open) begin
      left_next = group_pred;
      above_next = group_pred;
    end
  end

  // register the neighbours
  always_ff @(posedge clk) begin
    if (rst) begin
      left_qp <= '0;
      above_qp <= '0;
      opened <= 1'b0;
    end else begin
      opened <= blk_valid & blk_open;
      if (blk_valid) begin
        left_qp <= left_next;
        above_qp <= above_next;
      end
    end
  end

  // average the neighbours
  logic unused_half;

  always_comb begin
    {pred_qp, unused_half} = {left_qp[6], left_qp} + {above_qp[6], above_qp} + 8'd1;
  end

  // hold the group prediction
  always_ff @(posedge clk) begin
    if (rst) begin
      group_pred <= '0;
    end else if (opened) begin
      group_pred <= pred_qp;
    end
  end

  // track the last group QP
  always_ff @(posedge clk) begin
    if (rst) begin
      last_qp <= '0;
    end else if (blk_valid & blk_row_first) begin
      last_qp <= cfg_slice_qp;
    end else if (write_valid) begin
      last_qp <= write_qp;
    end
  end

  // write the CU area
  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        if (rst) begin
          qp_map[r][c] <= '0;
        end else if (write_valid & write_rows[r] & write_columns[c]) begin
          qp_map[r][c] <= write_qp;
        end
      end
    end
  end

endmodule
