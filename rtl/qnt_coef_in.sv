// Coefficient input

module qnt_coef_in
  import qnt_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              phase,
  input  logic              cfg_taken,

  // port registers
  input  logic              in_take,
  input  logic [127:0]      in_data,
  input  logic [1:0]        in_cand,
  input  logic              in_cand_last,
  input  logic              in_last,
  input  logic [1:0]        in_size,
  input  logic [1:0]        in_comp,
  input  logic              in_list,
  input  logic [QP_W-1:0]   in_qp,
  input  logic [3:0]        in_x,
  input  logic [3:0]        in_y,
  input  logic              in_qg_first,
  input  logic              in_cu_last,
  input  logic [3:0]        in_cu_x,
  input  logic [3:0]        in_cu_y,
  input  logic [3:0]        in_cu_w,
  input  logic [3:0]        in_cu_h,
  input  logic              in_ctu_first,
  input  logic              in_row_first,
  input  logic [QP_W-1:0]   in_above_qp,
  input  logic              in_above_avail,
  input  logic              in_skip,
  output logic              ready_q,

  // queues of the read control
  output logic              block_push,
  output block_desc_t       block_data,
  output logic              cand_push,
  output cand_entry_t       cand_data,
  input  logic [2:0]        block_count,
  input  logic [3:0]        cand_count,

  // set state
  input  logic [1:0]        set_release,
  output logic [1:0][8:0]   wr_count,
  output logic [1:0]        set_error,

  // candidate buffer write
  output logic              wr_en,
  output logic              wr_set,
  output logic [7:0]        wr_addr,
  output logic [3:0][63:0]  wr_data
);

  localparam int FIELDS_W = 41;

  // block state
  logic                in_block;
  logic                cur_set;
  logic [1:0]          set_busy;
  logic [1:0]          pos;
  logic [6:0]          beat;
  logic [1:0]          size;
  logic                cand_is_last;
  logic                expect_row;
  logic [FIELDS_W-1:0] fields;

  // sideband of this beat
  logic [FIELDS_W-1:0] in_fields;

  assign in_fields = {in_size, in_comp, in_list, in_x, in_y, in_qg_first, in_cu_last, in_cu_x, in_cu_y,
                      in_cu_w, in_cu_h, in_ctu_first, in_row_first, in_above_qp, in_above_avail};

  // classify the beat
  logic       block_first;
  logic       skip_beat;
  logic       new_block;
  logic       cand_first;
  logic [1:0] beat_size;
  logic [6:0] beat_index;
  logic [1:0] beat_pos;
  logic [6:0] last_beat;
  logic       end_of_cand;
  logic       beat_is_last_cand;
  logic       end_of_block;

  assign block_first = in_take & ~in_block;
  assign skip_beat = block_first & in_skip;
  assign new_block = block_first & ~in_skip;
  assign cand_first = new_block | (in_take & in_block & (beat == 7'd0));
  assign beat_size = new_block ? in_size : size;
  assign beat_index = in_block ? beat : 7'd0;
  assign beat_pos = block_first ? 2'd0 : ((beat == 7'd0) ? pos + 2'd1 : pos);
  assign last_beat = 7'((1 << (2 * beat_size + 1)) - 1);
  assign end_of_cand = in_take & ~skip_beat & (beat_index == last_beat);
  assign beat_is_last_cand = cand_first ? (in_cand_last | (beat_pos == 2'd3)) : cand_is_last;
  assign end_of_block = end_of_cand & beat_is_last_cand;

  // check the transfer rules
  logic [4:0] cu_x_end;
  logic [4:0] cu_y_end;
  logic       outside_cu;
  logic       last_wrong;
  logic       first_wrong;
  logic       later_wrong;
  logic       beat_error;

  assign cu_x_end = {1'b0, in_cu_x} + {1'b0, in_cu_w};
  assign cu_y_end = {1'b0, in_cu_y} + {1'b0, in_cu_h};
  assign outside_cu = (in_x < in_cu_x) | ({1'b0, in_x} > cu_x_end) | (in_y < in_cu_y) | ({1'b0, in_y} > cu_y_end);
  assign last_wrong = skip_beat ? ~in_last : (in_last != (beat_index == last_beat));
  assign first_wrong = (in_cand != 2'd0) | outside_cu | (expect_row & ~in_row_first) | (~in_skip & (in_comp == 2'd3));
  assign later_wrong = (in_cand != beat_pos) | (in_fields != fields) | ((beat_pos == 2'd3) & ~in_cand_last);
  assign beat_error = last_wrong | (block_first & first_wrong) | (in_block & cand_first & later_wrong);

  // track the block
  always_ff @(posedge clk) begin
    if (rst) begin
      in_block <= 1'b0;
      cur_set <= 1'b1;
      pos <= '0;
      beat <= '0;
      size <= '0;
      cand_is_last <= 1'b0;
      expect_row <= 1'b1;
      fields <= '0;
    end else if (in_take) begin
      if (block_first & in_row_first) begin
        expect_row <= 1'b0;
      end
      if (new_block) begin
        cur_set <= ~cur_set;
        size <= in_size;
        fields <= in_fields;
        pos <= '0;
      end else if (cand_first) begin
        pos <= beat_pos;
      end
      if (cand_first) begin
        cand_is_last <= beat_is_last_cand;
      end
      if (skip_beat | end_of_block) begin
        in_block <= 1'b0;
      end else if (new_block) begin
        in_block <= 1'b1;
      end
      if (end_of_cand | skip_beat) begin
        beat <= '0;
      end else begin
        beat <= beat_index + 7'd1;
      end
    end
  end

  // set ownership and errors
  logic block_set;

  assign block_set = new_block ? ~cur_set : cur_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_busy <= '0;
      set_error <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (new_block & (block_set == s[0])) begin
          set_busy[s] <= 1'b1;
          set_error[s] <= beat_error;
        end else begin
          if (set_release[s]) begin
            set_busy[s] <= 1'b0;
          end
          if (in_take & ~skip_beat & (block_set == s[0]) & beat_error) begin
            set_error[s] <= 1'b1;
          end
        end
      end
    end
  end

  // queue entries, written in the cycle of the beat
  assign block_push = block_first;
  assign cand_push = cand_first | skip_beat;

  always_comb begin
    block_data.skip = in_skip;
    block_data.error = in_skip & beat_error;
    block_data.set = ~cur_set;
    block_data.size = in_skip ? 2'd0 : in_size;
    block_data.comp = in_comp;
    block_data.list = in_list;
    block_data.qg_first = in_qg_first;
    block_data.cu_last = in_cu_last;
    block_data.cu_x = in_cu_x;
    block_data.cu_y = in_cu_y;
    block_data.cu_w = in_cu_w;
    block_data.cu_h = in_cu_h;
    block_data.row_first = in_row_first;
    block_data.above_qp = in_above_qp;
    block_data.above_avail = in_above_avail;
    cand_data.index = beat_pos;
    cand_data.last = beat_is_last_cand | skip_beat;
    cand_data.qp = in_qp;
  end

  // pack two beats into one word per slice
  logic [3:0][31:0] low_hold;
  logic [3:0][31:0] high_hold;
  logic             pending;
  logic             pending_set;
  logic [7:0]       pending_addr;
  logic             odd_beat;
  logic [7:0]       beat_addr;
  logic             write_now;

  assign odd_beat = in_take & ~skip_beat & beat_index[0];
  assign beat_addr = {beat_pos, beat_index[6:1]};
  assign write_now = ~phase & (pending | odd_beat);

  always_ff @(posedge clk) begin
    if (in_take & ~skip_beat & ~beat_index[0]) begin
      low_hold <= in_data;
    end
    if (odd_beat) begin
      high_hold <= in_data;
    end
  end

  // hold a word that completes in a read cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= odd_beat & phase;
    end
  end

  always_ff @(posedge clk) begin
    if (odd_beat) begin
      pending_set <= block_set;
      pending_addr <= beat_addr;
    end
  end

  // register the SRAM write
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      wr_set <= pending ? pending_set : block_set;
      wr_addr <= pending ? pending_addr : beat_addr;
      for (int j = 0; j < 4; j++) begin
        wr_data[j] <= pending ? {high_hold[j], low_hold[j]} : {in_data[32*j +: 32], low_hold[j]};
      end
    end
  end

  // count words written per set
  logic write_set;

  assign write_set = pending ? pending_set : block_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_count <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (new_block & (block_set == s[0])) begin
          wr_count[s] <= '0;
        end else if (write_now & (write_set == s[0])) begin
          wr_count[s] <= wr_count[s] + 9'd1;
        end
      end
    end
  end

  // offer the next beat
  logic       next_in_block;
  logic [6:0] next_beat;
  logic       next_last_cand;
  logic       in_current;
  logic       next_set;
  logic       queues_ok;
  logic [1:0] set_open;

  assign next_in_block = (in_block | new_block) & ~(skip_beat | end_of_block);
  assign next_beat = (end_of_cand | skip_beat) ? 7'd0 : (in_take ? beat_index + 7'd1 : beat);
  assign next_last_cand = cand_first ? beat_is_last_cand : cand_is_last;
  assign in_current = next_in_block & (~next_last_cand | (next_beat < last_beat));
  assign next_set = ~block_set;

  // offer a set in the cycle its release arrives
  assign set_open = ~set_busy | set_release;
  assign queues_ok = (4'(block_count) + 4'(block_push) <= 4'd2)
                   & (5'(cand_count) + 5'(cand_push) <= 5'd6);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= cfg_taken & queues_ok & (in_current | set_open[next_set]);
    end
  end

endmodule
