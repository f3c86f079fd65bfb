// Result records and level streams

module qnt_east
  import qnt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 phase,

  // candidates as the select unit takes them
  input  logic                 select_take,
  input  logic [1:0]           sel_index,
  input  logic                 sel_last,
  input  logic [2:0]           sel_slot,
  input  logic                 sel_skip,
  input  logic [1:0]           sel_size,

  // decision
  input  logic                 rec_valid,
  input  logic [1:0]           rec_winner,
  input  logic [QP_W-1:0]      rec_qp,
  input  logic [QP_W-1:0]      rec_dqp,
  input  logic                 rec_coded,
  input  logic                 rec_error,

  // record register
  output logic                 res_valid_q,
  output logic [1:0]           res_winner,
  output logic [QP_W-1:0]      res_qp,
  output logic [QP_W-1:0]      res_dqp,
  output logic                 res_coded,
  output logic                 res_error,

  // level stream register
  output logic                 lvl_valid_q,
  output logic [127:0]         lvl_data,
  output logic                 lvl_first,
  output logic                 lvl_last,

  // level buffers
  output logic                 rd_en,
  output logic [2:0]           rd_slot,
  output logic [5:0]           rd_word,
  input  logic [3:0][63:0]     rd_data,
  output logic [7:0]           slot_free
);

  // stream reads take the cycles that level writes leave free
  localparam logic READ_PHASE = 1'(LANE_LVL_LAT % 2);

  // collect the slots of the block in select
  logic [3:0][2:0] cur_slot;
  logic [3:0]      cur_used;
  logic [3:0][2:0] pend_slot;
  logic [3:0]      pend_used;
  logic [1:0]      pend_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_used <= '0;
      pend_used <= '0;
    end else if (select_take) begin
      if (sel_last) begin
        cur_used <= '0;
        pend_used <= sel_skip ? 4'd0 : (cur_used | 4'(4'd1 << sel_index));
      end else begin
        cur_used[sel_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_take) begin
      cur_slot[sel_index] <= sel_slot;
    end
    if (select_take & sel_last) begin
      pend_size <= sel_size;
      for (int c = 0; c < 4; c++) begin
        pend_slot[c] <= ((sel_index == 2'(c)) ? sel_slot : cur_slot[c]);
      end
    end
  end

  // record register
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid_q <= 1'b0;
      res_winner <= '0;
      res_qp <= '0;
      res_dqp <= '0;
      res_coded <= 1'b0;
      res_error <= 1'b0;
    end else begin
      res_valid_q <= rec_valid;
      if (rec_valid) begin
        res_winner <= rec_winner;
        res_qp <= rec_qp;
        res_dqp <= rec_dqp;
        res_coded <= rec_coded;
        res_error <= rec_error;
      end
    end
  end

  // winner to the stream queue, the other slots free at once
  logic       stream;
  logic [2:0] winner_slot;
  logic [7:0] record_free;

  assign stream = rec_valid & rec_coded & ~rec_error & pend_used[rec_winner];
  assign winner_slot = pend_slot[rec_winner];

  always_comb begin
    record_free = '0;
    for (int c = 0; c < 4; c++) begin
      if (rec_valid & pend_used[c] & ~(stream & (rec_winner == 2'(c)))) begin
        record_free = record_free | 8'(8'd1 << pend_slot[c]);
      end
    end
  end

  // stream queue
  logic [2:0] queue_slot [8];
  logic [1:0] queue_size [8];
  logic [3:0] queue_wp;
  logic [3:0] queue_rp;
  logic       pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wp <= '0;
      queue_rp <= '0;
    end else begin
      if (stream) begin
        queue_wp <= queue_wp + 4'd1;
      end
      if (pop) begin
        queue_rp <= queue_rp + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream) begin
      queue_slot[queue_wp[2:0]] <= winner_slot;
      queue_size[queue_wp[2:0]] <= pend_size;
    end
  end

  // read the head stream a word every other cycle
  logic [5:0] word;
  logic [2:0] head_slot;
  logic [5:0] head_last;
  logic       go;

  assign head_slot = queue_slot[queue_rp[2:0]];
  assign head_last = 6'((1 << (2 * queue_size[queue_rp[2:0]])) - 1);
  assign go = (queue_wp != queue_rp) & (phase != READ_PHASE);
  assign pop = go & (word == head_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      word <= '0;
      rd_en <= 1'b0;
      slot_free <= '0;
    end else begin
      if (go) begin
        word <= pop ? 6'd0 : word + 6'd1;
      end
      rd_en <= go;
      slot_free <= record_free | (pop ? 8'(8'd1 << head_slot) : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    rd_slot <= head_slot;
    rd_word <= word;
  end

  // follow the read to the output
  logic [2:0] read_valid;
  logic [2:0] read_first;
  logic [2:0] read_last;
  logic       high;
  logic       high_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], go};
    end
  end

  always_ff @(posedge clk) begin
    read_first <= {read_first[1:0], go & (word == 6'd0)};
    read_last <= {read_last[1:0], pop};
  end

  // level stream register, low beat then high beat
  always_ff @(posedge clk) begin
    if (rst) begin
      lvl_valid_q <= 1'b0;
      lvl_first <= 1'b0;
      lvl_last <= 1'b0;
      high <= 1'b0;
      high_last <= 1'b0;
    end else begin
      lvl_valid_q <= read_valid[2] | high;
      lvl_first <= read_valid[2] & read_first[2];
      lvl_last <= high & high_last;
      high <= read_valid[2];
      high_last <= read_last[2];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      lvl_data[32 * j +: 32] <= high ? rd_data[j][63:32] : rd_data[j][31:0];
    end
  end

`ifndef SYNTHESIS
  // at most eight streams wait
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(stream && ((queue_wp - queue_rp) == 4'd8)));
`endif

endmodule
