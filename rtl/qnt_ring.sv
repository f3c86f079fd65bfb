// Ring node and configuration registers

module qnt_ring
  import qnt_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst,
  input  logic              scan_en,

  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,

  input  logic              core_in_reset,
  input  logic              core_bank,
  input  logic              core_cfg_taken,

  output logic              xfer_req,
  output logic              xfer_is_weight,
  output config_t           xfer_config,
  output logic [5:0]        xfer_weight_addr,
  output logic [255:0]      xfer_weight_data,
  input  logic              xfer_ack
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ARM,
    REQUEST,
    RELEASE
  } xfer_state_t;

  // register the packet at the pins
  logic              in_valid;
  logic [RING_W-1:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // split the fields
  logic [3:0]  hop;
  logic        broadcast;
  logic        write;
  logic        executed;
  logic        error;
  logic [7:0]  addr;
  logic [31:0] wdata;

  assign hop = in_data[47:44];
  assign broadcast = in_data[43];
  assign write = in_data[42];
  assign executed = in_data[41];
  assign error = in_data[40];
  assign addr = in_data[39:32];
  assign wdata = in_data[31:0];

  // synchronize core status
  logic ack_sync;
  logic core_reset_sync;
  logic core_bank_sync;
  logic cfg_taken_sync;

  qnt_sync2 u_sync_ack (
    .clk(ring_clk),
    .d  (xfer_ack),
    .q  (ack_sync)
  );

  qnt_sync2 u_sync_core_reset (
    .clk(ring_clk),
    .d  (core_in_reset),
    .q  (core_reset_sync)
  );

  qnt_sync2 u_sync_core_bank (
    .clk(ring_clk),
    .d  (core_bank),
    .q  (core_bank_sync)
  );

  qnt_sync2 u_sync_cfg_taken (
    .clk(ring_clk),
    .d  (core_cfg_taken),
    .q  (cfg_taken_sync)
  );

  // decode the packet
  logic packet;
  logic exec_unicast;
  logic do_write;
  logic do_read;
  logic broadcast_read;

  assign packet = in_valid & ~ring_rst;
  assign exec_unicast = packet & ~broadcast & (hop == 4'd0) & ~executed;
  assign do_write = write & (exec_unicast | (packet & broadcast));
  assign do_read = ~write & exec_unicast;
  assign broadcast_read = packet & broadcast & ~write;

  // decode the address
  logic       is_id;
  logic       is_status;
  logic       is_errors;
  logic       is_lambda;
  logic       is_codec;
  logic       is_group;
  logic       is_slice_qp;
  logic       is_chroma_offset;
  logic       is_bank;
  logic       is_weight_addr;
  logic       is_weight_data;
  logic       is_weight_send;
  logic       is_chroma;
  logic [7:0] chroma_offset_addr;
  logic [4:0] chroma_index;
  logic       is_config;
  logic       is_writable;

  assign is_id = addr == REG_ID;
  assign is_status = addr == REG_STATUS;
  assign is_errors = addr == REG_ERRORS;
  assign is_lambda = addr == REG_LAMBDA;
  assign is_codec = addr == REG_CODEC;
  assign is_group = addr == REG_GROUP;
  assign is_slice_qp = addr == REG_SLICE_QP;
  assign is_chroma_offset = addr == REG_CHROMA_OFFSET;
  assign is_bank = addr == REG_BANK;
  assign is_weight_addr = addr == REG_WEIGHT_ADDR;
  assign is_weight_data = addr[7:3] == REG_WEIGHT_DATA[7:3];
  assign is_weight_send = addr == (REG_WEIGHT_DATA | 8'h07);
  assign chroma_offset_addr = addr - REG_CHROMA_TABLE;
  assign chroma_index = chroma_offset_addr[4:0];
  assign is_chroma = chroma_offset_addr < 8'(CHROMA_WORDS);
  assign is_config = is_lambda | is_codec | is_group | is_slice_qp | is_chroma_offset | is_bank | is_chroma;
  assign is_writable = is_errors | is_config | is_weight_addr | is_weight_data;

  // track the crossing
  xfer_state_t state;
  logic        need_send;
  logic        busy;

  // Send the whole configuration to a core that is out of reset and has none. This level also
  // catches a core reset too short for the synchronizer to show.
  assign need_send = ~core_reset_sync & ~cfg_taken_sync;
  assign busy = (state != IDLE) | ack_sync | need_send;

  // refuse or accept a write
  logic group_legal;
  logic bank_pending;
  logic refused;
  logic accepted;
  logic bank_reg;

  assign group_legal = (wdata >= 32'd3) & (wdata <= 32'd6);
  assign bank_pending = bank_reg ^ core_bank_sync;
  assign refused = do_write & (~is_writable
                               | (~is_errors & (busy | core_reset_sync))
                               | (is_weight_data & bank_pending)
                               | (is_group & ~group_legal));
  assign accepted = do_write & ~refused;

  // write the configuration registers
  logic [LAMBDA_W-1:0] lambda_reg;
  logic                codec_reg;
  logic [1:0]          group_log2_reg;
  logic [QP_W-1:0]     slice_qp_reg;
  logic [4:0]          cb_offset_reg;
  logic [4:0]          cr_offset_reg;
  logic [5:0]          weight_addr_reg;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      lambda_reg <= LAMBDA_W'(32'h100);
      codec_reg <= 1'b0;
      group_log2_reg <= 2'd0;
      slice_qp_reg <= QP_W'(32);
      cb_offset_reg <= 5'd0;
      cr_offset_reg <= 5'd0;
      bank_reg <= 1'b0;
      weight_addr_reg <= 6'd0;
    end else if (accepted) begin
      if (is_lambda) lambda_reg <= wdata[LAMBDA_W-1:0];
      if (is_codec) codec_reg <= wdata[0];
      if (is_group) group_log2_reg <= wdata[1:0] - 2'd3;
      if (is_slice_qp) slice_qp_reg <= wdata[QP_W-1:0];
      if (is_chroma_offset) cb_offset_reg <= wdata[4:0];
      if (is_chroma_offset) cr_offset_reg <= wdata[12:8];
      if (is_bank) bank_reg <= wdata[0];
      if (is_weight_addr) weight_addr_reg <= wdata[5:0];
    end
  end

  // hold the chroma table, one gated word each
  logic [CHROMA_WORDS-1:0][27:0] chroma_words;

  for (genvar i = 0; i < CHROMA_WORDS; i++) begin : g_chroma
    logic        load;
    logic        word_clk;
    logic [27:0] word;

    assign load = (accepted & is_chroma & (chroma_index == 5'(i))) | ring_rst;

    qnt_clock_gate u_gate (
      .clk        (ring_clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    // reset to the identity map, entry j = j - 12
    always_ff @(posedge word_clk) begin
      if (ring_rst) begin
        word[6:0] <= 7'(4 * i - 12);
        word[13:7] <= 7'(4 * i - 11);
        word[20:14] <= 7'(4 * i - 10);
        word[27:21] <= 7'(4 * i - 9);
      end else begin
        word[6:0] <= wdata[6:0];
        word[13:7] <= wdata[14:8];
        word[20:14] <= wdata[22:16];
        word[27:21] <= wdata[30:24];
      end
    end

    assign chroma_words[i] = word;
  end

  // count refused writes
  logic        sticky_error;
  logic [15:0] error_count;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      sticky_error <= 1'b0;
      error_count <= 16'd0;
    end else if (refused) begin
      sticky_error <= 1'b1;
      if (error_count != 16'hFFFF) error_count <= error_count + 16'd1;
    end else if (accepted & is_errors) begin
      sticky_error <= 1'b0;
      error_count <= 16'd0;
    end
  end

  // select the read data
  logic [31:0] status;
  logic [27:0] chroma_read;
  logic [31:0] read_data;

  assign status = {27'd0, sticky_error, busy, core_reset_sync, bank_pending, core_bank_sync};
  assign chroma_read = is_chroma ? chroma_words[chroma_index] : 28'd0;

  always_comb begin
    read_data = 32'd0;
    if (is_id) read_data = BLOCK_ID;
    if (is_status) read_data = status;
    if (is_errors) read_data = {16'd0, error_count};
    if (is_lambda) read_data = 32'(lambda_reg);
    if (is_codec) read_data = 32'(codec_reg);
    if (is_group) read_data = 32'(group_log2_reg) + 32'd3;
    if (is_slice_qp) read_data = 32'(slice_qp_reg);
    if (is_chroma_offset) read_data = {19'd0, cr_offset_reg, 3'd0, cb_offset_reg};
    if (is_bank) read_data = 32'(bank_reg);
    if (is_weight_addr) read_data = 32'(weight_addr_reg);
    if (is_chroma) read_data = {1'b0, chroma_read[27:21], 1'b0, chroma_read[20:14], 1'b0, chroma_read[13:7], 1'b0, chroma_read[6:0]};
  end

  // forward the packet
  logic [3:0]  out_hop;
  logic        out_executed;
  logic        out_error;
  logic [31:0] out_data;

  assign out_hop = (hop == 4'd0) ? 4'd0 : hop - 4'd1;
  assign out_executed = executed | exec_unicast | (packet & broadcast & write);
  assign out_error = error | refused | broadcast_read;
  assign out_data = do_read ? read_data : wdata;

  // register the packet at the north pins
  // The registers have no reset of their own: packet already carries the
  // ring reset, and ring_out_valid is gated with it again like every valid at
  // the pins, so a copy forwards nothing from its first reset cycle.
  logic              out_valid_q;
  logic [RING_W-1:0] out_data_q;

  always_ff @(posedge ring_clk) begin
    out_valid_q <= packet;
    out_data_q <= {out_hop, broadcast, write, out_executed, out_error, addr, out_data};
  end

  assign ring_out_valid = out_valid_q & ~ring_rst;
  assign ring_out_data = out_data_q;

  // start a transfer
  logic start_write;
  logic start_resend;
  logic start;
  logic start_weight;

  assign start_write = accepted & (is_config | is_weight_send);
  assign start_resend = (state == IDLE) & ~ack_sync & need_send & ~ring_rst;
  assign start = start_write | start_resend;
  assign start_weight = accepted & is_weight_send;

  // run the four-phase handshake
  logic [3:0] wait_count;
  logic       timeout;

  assign timeout = wait_count == 4'd15;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      xfer_req <= 1'b0;
      wait_count <= 4'd0;
    end else begin
      wait_count <= 4'd0;
      case (state)
        IDLE: begin
          if (start) state <= LOAD;
        end
        LOAD: begin
          state <= ARM;
        end
        ARM: begin
          if (core_reset_sync) begin
            state <= RELEASE;
          end else begin
            state <= REQUEST;
            xfer_req <= 1'b1;
          end
        end
        REQUEST: begin
          // Drop the request after 16 cycles without an acknowledge, because a core reset too short
          // for the synchronizer leaves the core waiting for a low request.
          if (ack_sync | core_reset_sync | timeout) begin
            state <= RELEASE;
            xfer_req <= 1'b0;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        RELEASE: begin
          if (~ack_sync) state <= IDLE;
        end
        default: begin
          state <= IDLE;
          xfer_req <= 1'b0;
        end
      endcase
    end
  end

  // hold the kind and address, no reset
  always_ff @(posedge ring_clk) begin
    if (start) begin
      xfer_is_weight <= start_weight;
      xfer_weight_addr <= weight_addr_reg;
    end
  end

  // assemble the weight word in the held register
  for (genvar k = 0; k < 8; k++) begin : g_weight
    logic        load;
    logic        sub_word_clk;
    logic [31:0] sub_word;

    assign load = accepted & is_weight_data & (addr[2:0] == 3'(k));

    qnt_clock_gate u_gate (
      .clk        (ring_clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (sub_word_clk)
    );

    always_ff @(posedge sub_word_clk) begin
      sub_word <= wdata;
    end

    assign xfer_weight_data[32*k +: 32] = sub_word;
  end

  // load the held configuration one cycle before the request
  config_t current_config;
  logic    config_load;
  logic    config_clk;

  assign current_config.lambda = lambda_reg;
  assign current_config.codec = codec_reg;
  assign current_config.group_log2 = group_log2_reg;
  assign current_config.slice_qp = slice_qp_reg;
  assign current_config.cb_offset = cb_offset_reg;
  assign current_config.cr_offset = cr_offset_reg;
  assign current_config.bank = bank_reg;
  assign current_config.chroma_table = chroma_words;

  // Leave ring_rst out of this gate, because held data has no reset and must not change under a request.
  assign config_load = (state == LOAD) & ~xfer_is_weight;

  qnt_clock_gate u_gate_config (
    .clk        (ring_clk),
    .enable     (config_load),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    xfer_config <= current_config;
  end

endmodule
