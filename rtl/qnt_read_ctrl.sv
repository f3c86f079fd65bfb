// Candidate read control

module qnt_read_ctrl
  import qnt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          phase,

  // input queues
  input  logic                          block_push,
  input  block_desc_t                   block_data,
  input  logic                          cand_push,
  input  cand_entry_t                   cand_data,
  output logic [2:0]                    block_count,
  output logic [3:0]                    cand_count,

  // candidate buffer sets
  input  logic [1:0][8:0]               wr_count,
  input  logic [1:0]                    set_error,
  output logic [1:0]                    set_release,

  // configuration
  input  config_t                       cfg_received,
  output logic                          active_bank,
  output logic                          commit_codec,
  output logic [4:0]                    commit_cb_offset,
  output logic [4:0]                    commit_cr_offset,
  output logic [CHROMA_ENTRIES*QP_W-1:0] commit_chroma_table,

  // weight store
  output logic                          fetch_start,
  output logic                          fetch_buffer,
  output logic [1:0]                    fetch_size,
  output logic [1:0]                    fetch_comp,
  output logic                          fetch_list,
  input  logic                          fetch_busy,
  input  logic [1:0]                    loaded,
  output logic                          map_valid,
  output logic [QP_W-1:0]               map_qp,
  output logic [1:0]                    map_comp,
  output logic [1:0]                    map_size,
  output logic [3:0]                    map_tag,
  input  logic                          map_out_valid,
  input  logic [6:0]                    map_out_qpp,
  input  logic [4:0]                    map_out_qbits,
  input  logic [2:0]                    map_out_rem,
  input  logic [3:0]                    map_out_tag,
  output beat_token_t                   token,

  // candidate buffer read
  output logic                          rd_en,
  output logic                          rd_set,
  output logic [7:0]                    rd_addr,
  input  logic [3:0][63:0]              rd_data,

  // lanes
  output logic                          lane_valid,
  output logic                          lane_first,
  output logic                          lane_last,
  output logic [LANES-1:0][COEF_W-1:0]  lane_coef,
  output logic [4:0]                    lane_qbits,
  output logic                          lane_inter,
  output beat_token_t                   lane_token,

  // level slots
  input  logic [7:0]                    slot_free,

  // cost
  input  logic                          cost_take,
  output logic [6:0]                    cost_qpp,
  output logic [LAMBDA_W-1:0]           cost_lambda,

  // select
  input  logic                          select_take,
  output logic [1:0]                    sel_index,
  output logic                          sel_last,
  output logic [QP_W-1:0]               sel_qp,
  output logic [2:0]                    sel_slot,
  output block_desc_t                   sel_block,
  output logic                          sel_error,
  output logic [LAMBDA_W-1:0]           sel_lambda,
  output logic                          sel_codec,
  output logic [1:0]                    sel_group,
  output logic [QP_W-1:0]               sel_slice_qp,

  // last read of a block, one cycle before the SRAM takes it
  output logic                          read_end
);

  // block queue
  block_desc_t block_queue [4];
  logic [2:0]  block_wp;
  logic [2:0]  block_rp;
  block_desc_t head;
  logic        start;

  assign head = block_queue[block_rp[1:0]];
  assign block_count = block_wp - block_rp;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_wp <= '0;
      block_rp <= '0;
    end else begin
      if (block_push) begin
        block_wp <= block_wp + 3'd1;
      end
      if (start) begin
        block_rp <= block_rp + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_push) begin
      block_queue[block_wp[1:0]] <= block_data;
    end
  end

  // candidate queue
  cand_entry_t cand_queue [8];
  logic [3:0]  cand_wp;
  logic [3:0]  cand_rp;
  cand_entry_t cand_head;
  logic        issue;

  assign cand_head = cand_queue[cand_rp[2:0]];
  assign cand_count = cand_wp - cand_rp;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_wp <= '0;
      cand_rp <= '0;
    end else begin
      if (cand_push) begin
        cand_wp <= cand_wp + 4'd1;
      end
      if (issue) begin
        cand_rp <= cand_rp + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_push) begin
      cand_queue[cand_wp[2:0]] <= cand_data;
    end
  end

  // block slots, one per matrix buffer
  logic       start_ptr;
  logic       map_ptr;
  logic       rd_ptr;
  logic [1:0] slot_valid;
  logic [1:0] needs_map;
  logic [1:0] mapped;
  logic [1:0] slot_skip;
  logic [1:0] slot_set;
  logic [1:0][1:0] slot_size;
  logic [1:0][1:0] slot_comp;
  logic [1:0] slot_list;
  logic [1:0][2:0] slot_entry;
  logic       block_end;

  // block FIFO towards cost and select
  localparam int BF_DEPTH = 8;
  localparam int CF_DEPTH = 16;

  logic [3:0] bf_wp;
  logic [3:0] bf_rp_cost;
  logic [3:0] bf_rp_sel;
  logic [3:0] bf_count;
  logic       bf_push;

  assign bf_count = bf_wp - bf_rp_sel;

  // start a block: commit, fetch its matrix
  // A row start commits the chroma mapping, so it waits until the previous block is mapped.
  assign start = (block_wp != block_rp) & ~slot_valid[start_ptr]
               & (~slot_valid[~start_ptr] | mapped[~start_ptr] | ~head.row_first)
               & ~fetch_busy & ~fetch_start & ~bf_push & (bf_count < 4'(BF_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      start_ptr <= 1'b0;
      fetch_start <= 1'b0;
      bf_push <= 1'b0;
    end else begin
      if (start) begin
        start_ptr <= ~start_ptr;
      end
      fetch_start <= start & ~head.skip;
      bf_push <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_buffer <= start_ptr;
      fetch_size <= head.size;
      fetch_comp <= head.comp;
      fetch_list <= head.list;
    end
  end

  // commit the configuration
  logic [LAMBDA_W-1:0] commit_lambda;
  logic [1:0]          commit_group;
  logic [QP_W-1:0]     commit_slice_qp;
  logic                lambda_clk;
  logic                row_clk;

  qnt_clock_gate u_gate_lambda (
    .clk        (clk),
    .enable     (start | rst),
    .test_enable(scan_en),
    .gated_clk  (lambda_clk)
  );

  qnt_clock_gate u_gate_row (
    .clk        (clk),
    .enable     ((start & head.row_first) | rst),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge lambda_clk) begin
    if (rst) begin
      commit_lambda <= '0;
    end else begin
      commit_lambda <= cfg_received.lambda;
    end
  end

  always_ff @(posedge row_clk) begin
    if (rst) begin
      commit_codec <= '0;
      commit_group <= '0;
      commit_slice_qp <= '0;
      commit_cb_offset <= '0;
      commit_cr_offset <= '0;
      active_bank <= '0;
      commit_chroma_table <= '0;
    end else begin
      commit_codec <= cfg_received.codec;
      commit_group <= cfg_received.group_log2;
      commit_slice_qp <= cfg_received.slice_qp;
      commit_cb_offset <= cfg_received.cb_offset;
      commit_cr_offset <= cfg_received.cr_offset;
      active_bank <= cfg_received.bank;
      commit_chroma_table <= cfg_received.chroma_table;
    end
  end

  // block FIFO entries
  block_desc_t         bf_block [BF_DEPTH];
  logic [LAMBDA_W-1:0] bf_lambda [BF_DEPTH];
  logic [9:0]          bf_row_cfg [BF_DEPTH];
  logic [BF_DEPTH-1:0] bf_error;
  block_desc_t         started;

  always_ff @(posedge clk) begin
    if (start) begin
      started <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bf_wp <= '0;
    end else if (bf_push) begin
      bf_wp <= bf_wp + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (bf_push) begin
      bf_block[bf_wp[2:0]] <= started;
      bf_lambda[bf_wp[2:0]] <= commit_lambda;
      bf_row_cfg[bf_wp[2:0]] <= {commit_codec, commit_group, commit_slice_qp};
    end
  end

  // fill a started slot
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start & (start_ptr == b[0])) begin
          slot_valid[b] <= 1'b1;
        end else if (block_end & (rd_ptr == b[0])) begin
          slot_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (start & (start_ptr == b[0])) begin
        slot_skip[b] <= head.skip;
        slot_set[b] <= head.set;
        slot_size[b] <= head.size;
        slot_comp[b] <= head.skip ? 2'd0 : head.comp;
        slot_list[b] <= head.list;
      end
      if (bf_push & (start_ptr != b[0])) begin
        slot_entry[b] <= bf_wp[2:0];
      end
    end
  end

  // map candidates of started blocks in order
  logic [1:0][3:0][QP_W-1:0] desc_qp;
  logic [1:0][3:0]           desc_last;
  logic [1:0][3:0][6:0]      desc_qpp;
  logic [1:0][3:0][4:0]      desc_qbits;
  logic [1:0][3:0][2:0]      desc_rem;
  logic [1:0][3:0]           desc_valid;

  assign issue = (cand_wp != cand_rp) & needs_map[map_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      map_ptr <= 1'b0;
      needs_map <= '0;
      mapped <= '0;
      map_valid <= 1'b0;
    end else begin
      map_valid <= issue;
      if (issue & cand_head.last) begin
        map_ptr <= ~map_ptr;
      end
      for (int b = 0; b < 2; b++) begin
        if (start & (start_ptr == b[0])) begin
          needs_map[b] <= 1'b1;
          mapped[b] <= 1'b0;
        end else begin
          if (issue & cand_head.last & (map_ptr == b[0])) begin
            needs_map[b] <= 1'b0;
          end
          if (map_out_valid & map_out_tag[3] & (map_out_tag[2] == b[0])) begin
            mapped[b] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      map_qp <= cand_head.qp;
      map_comp <= slot_comp[map_ptr];
      map_size <= slot_size[map_ptr];
      map_tag <= {cand_head.last, map_ptr, cand_head.index};
      desc_qp[map_ptr][cand_head.index] <= cand_head.qp;
      desc_last[map_ptr][cand_head.index] <= cand_head.last;
    end
    if (map_out_valid) begin
      desc_qpp[map_out_tag[2]][map_out_tag[1:0]] <= map_out_qpp;
      desc_qbits[map_out_tag[2]][map_out_tag[1:0]] <= map_out_qbits;
      desc_rem[map_out_tag[2]][map_out_tag[1:0]] <= map_out_rem;
    end
  end

  // read the current block
  logic [1:0] rd_pos;
  logic [5:0] rd_word;
  logic [2:0] rd_slot;
  logic [2:0] since_end;
  logic [7:0] free;
  logic [4:0] cf_wp;
  logic [4:0] cf_rp_cost;
  logic [4:0] cf_rp_sel;
  logic [4:0] cf_count;

  logic       cur_skip;
  logic       cur_set;
  logic [1:0] cur_size;
  logic [5:0] last_word_index;
  logic       first_word;
  logic       last_word;
  logic       cand_last;
  logic [7:0] linear;
  logic       data_ok;
  logic       slot_ok;
  logic       space_ok;
  logic       spacing_ok;
  logic       go;
  logic [2:0] alloc;
  logic [2:0] cand_slot;

  assign cf_count = cf_wp - cf_rp_sel;
  assign cur_skip = slot_skip[rd_ptr];
  assign cur_set = slot_set[rd_ptr];
  assign cur_size = slot_size[rd_ptr];
  assign last_word_index = 6'((1 << (2 * cur_size)) - 1);
  assign first_word = rd_word == 6'd0;
  assign last_word = rd_word == last_word_index;
  assign cand_last = desc_last[rd_ptr][rd_pos];

  always_comb begin
    case (cur_size)
      2'd0: linear = {6'd0, rd_pos};
      2'd1: linear = {4'd0, rd_pos, rd_word[1:0]};
      2'd2: linear = {2'd0, rd_pos, rd_word[3:0]};
      default: linear = {rd_pos, rd_word};
    endcase
  end

  always_comb begin
    alloc = '0;
    for (int s = 7; s >= 0; s--) begin
      if (free[s]) begin
        alloc = 3'(s);
      end
    end
  end

  assign data_ok = cur_skip | ({1'b0, linear} < wr_count[cur_set]);
  assign slot_ok = cur_skip | ~first_word | (free != 8'd0);
  assign space_ok = ~last_word | (cf_count < 5'(CF_DEPTH));
  assign spacing_ok = ~(last_word & cand_last) | (since_end >= 3'd3);
  assign go = ~phase & slot_valid[rd_ptr] & (cur_skip | loaded[rd_ptr]) & desc_valid[rd_ptr][rd_pos]
            & data_ok & slot_ok & space_ok & spacing_ok;
  assign block_end = go & last_word & cand_last;
  assign cand_slot = first_word ? alloc : rd_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr <= 1'b0;
      rd_pos <= '0;
      rd_word <= '0;
      since_end <= 3'd7;
      free <= 8'hFF;
    end else begin
      if (go) begin
        if (last_word) begin
          rd_word <= '0;
          rd_pos <= cand_last ? 2'd0 : rd_pos + 2'd1;
        end else begin
          rd_word <= rd_word + 6'd1;
        end
      end
      if (block_end) begin
        rd_ptr <= ~rd_ptr;
        since_end <= '0;
      end else if (since_end != 3'd7) begin
        since_end <= since_end + 3'd1;
      end
      free <= (free & ~((go & first_word & ~cur_skip) ? 8'(8'd1 << alloc) : 8'd0)) | slot_free;
    end
  end

  always_ff @(posedge clk) begin
    if (go & first_word) begin
      rd_slot <= alloc;
    end
  end

  // descriptors are valid from mapping to the block end
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (block_end & (rd_ptr == b[0])) begin
          desc_valid[b] <= '0;
        end else if (map_out_valid & (map_out_tag[2] == b[0])) begin
          desc_valid[b][map_out_tag[1:0]] <= 1'b1;
        end
      end
    end
  end

  // release the set and keep the block error
  always_ff @(posedge clk) begin
    if (rst) begin
      set_release <= '0;
    end else begin
      set_release[0] <= block_end & ~cur_skip & ~cur_set;
      set_release[1] <= block_end & ~cur_skip & cur_set;
    end
  end

  always_ff @(posedge clk) begin
    if (block_end) begin
      bf_error[slot_entry[rd_ptr]] <= set_error[cur_set] & ~cur_skip;
    end
  end

  // beat tokens, the second beat of a word one cycle after the first
  logic token_last_word;
  logic token_set;

  always_ff @(posedge clk) begin
    if (go) begin
      token.valid <= 1'b1;
      token.high <= 1'b0;
      token.buffer <= rd_ptr;
      token.size <= cur_skip ? 2'd0 : cur_size;
      token.index <= rd_pos;
      token.word <= rd_word;
      token.first <= first_word;
      token.last <= 1'b0;
      token.skip <= cur_skip;
      token.slot <= cand_slot;
      token.rem <= desc_rem[rd_ptr][rd_pos];
      token.qbits <= desc_qbits[rd_ptr][rd_pos];
      token.inter <= slot_list[rd_ptr];
      token_last_word <= last_word;
      token_set <= cur_set;
    end else begin
      token.valid <= token.valid & ~token.high;
      token.high <= 1'b1;
      token.first <= 1'b0;
      token.last <= token_last_word;
    end
    if (rst) begin
      token.valid <= 1'b0;
    end
  end

  // candidate buffer read, one cycle behind the token
  logic block_end_token;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
      block_end_token <= 1'b0;
      read_end <= 1'b0;
    end else begin
      rd_en <= token.valid & ~token.high & ~token.skip;
      block_end_token <= block_end;
      read_end <= block_end_token;
    end
  end

  always_ff @(posedge clk) begin
    rd_set <= token_set;
    rd_addr <= {token.index, token.word};
  end

  // follow the read data to the lanes
  beat_token_t token_1;
  beat_token_t token_2;
  beat_token_t token_3;

  always_ff @(posedge clk) begin
    token_1 <= token;
    token_2 <= token_1;
    token_3 <= token_2;
    lane_token <= token_3;
    if (rst) begin
      token_1.valid <= 1'b0;
      token_2.valid <= 1'b0;
      token_3.valid <= 1'b0;
      lane_token.valid <= 1'b0;
    end
  end

  // distribute one beat to the lanes
  assign lane_valid = lane_token.valid;
  assign lane_first = lane_token.first;
  assign lane_last = lane_token.last;
  assign lane_qbits = lane_token.qbits;
  assign lane_inter = lane_token.inter;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (token_3.skip) begin
        lane_coef[k] <= '0;
      end else if (token_3.high) begin
        lane_coef[k] <= rd_data[k / 2][32 + 16 * (k % 2) +: 16];
      end else begin
        lane_coef[k] <= rd_data[k / 2][16 * (k % 2) +: 16];
      end
    end
  end

  // candidate FIFO towards cost and select
  logic [6:0]      cf_qpp [CF_DEPTH];
  logic [QP_W-1:0] cf_qp [CF_DEPTH];
  logic [1:0]      cf_index [CF_DEPTH];
  logic            cf_last [CF_DEPTH];
  logic [2:0]      cf_slot [CF_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      cf_wp <= '0;
    end else if (go & last_word) begin
      cf_wp <= cf_wp + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (go & last_word) begin
      cf_qpp[cf_wp[3:0]] <= desc_qpp[rd_ptr][rd_pos];
      cf_qp[cf_wp[3:0]] <= desc_qp[rd_ptr][rd_pos];
      cf_index[cf_wp[3:0]] <= rd_pos;
      cf_last[cf_wp[3:0]] <= cand_last;
      cf_slot[cf_wp[3:0]] <= cand_slot;
    end
  end

  // cost side, the head entry registered ahead of its use
  logic [4:0] cf_next_cost;
  logic [3:0] bf_next_cost;

  assign cf_next_cost = cost_take ? cf_rp_cost + 5'd1 : cf_rp_cost;
  assign bf_next_cost = (cost_take & cf_last[cf_rp_cost[3:0]]) ? bf_rp_cost + 4'd1 : bf_rp_cost;

  always_ff @(posedge clk) begin
    if (rst) begin
      cf_rp_cost <= '0;
      bf_rp_cost <= '0;
    end else begin
      cf_rp_cost <= cf_next_cost;
      bf_rp_cost <= bf_next_cost;
    end
  end

  always_ff @(posedge clk) begin
    cost_qpp <= cf_qpp[cf_next_cost[3:0]];
    cost_lambda <= bf_lambda[bf_next_cost[2:0]];
  end

  // select side likewise
  logic [4:0] cf_next_sel;
  logic [3:0] bf_next_sel;

  assign cf_next_sel = select_take ? cf_rp_sel + 5'd1 : cf_rp_sel;
  assign bf_next_sel = (select_take & cf_last[cf_rp_sel[3:0]]) ? bf_rp_sel + 4'd1 : bf_rp_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      cf_rp_sel <= '0;
      bf_rp_sel <= '0;
    end else begin
      cf_rp_sel <= cf_next_sel;
      bf_rp_sel <= bf_next_sel;
    end
  end

  always_ff @(posedge clk) begin
    sel_index <= cf_index[cf_next_sel[3:0]];
    sel_last <= cf_last[cf_next_sel[3:0]];
    sel_qp <= cf_qp[cf_next_sel[3:0]];
    sel_slot <= cf_slot[cf_next_sel[3:0]];
    sel_block <= bf_block[bf_next_sel[2:0]];
    sel_error <= bf_block[bf_next_sel[2:0]].error | bf_error[bf_next_sel[2:0]];
    sel_lambda <= bf_lambda[bf_next_sel[2:0]];
    {sel_codec, sel_group, sel_slice_qp} <= bf_row_cfg[bf_next_sel[2:0]];
  end

`ifndef SYNTHESIS
  // queue bounds
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(block_push && (block_count == 3'd4)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cand_push && (cand_count == 4'd8)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (cf_wp - cf_rp_cost) <= 5'(CF_DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (bf_wp - bf_rp_cost) <= 4'(BF_DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cost_take && (cf_wp == cf_rp_cost)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(select_take && (cf_wp == cf_rp_sel)));
`endif

endmodule
