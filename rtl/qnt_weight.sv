// Weight store and step products

module qnt_weight
  import qnt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // ring weight words
  input  logic                         wt_valid,
  input  logic [5:0]                   wt_addr,
  input  logic [255:0]                 wt_data,

  // committed configuration
  input  logic                         active_bank,
  input  logic                         codec,
  input  logic [4:0]                   cb_offset,
  input  logic [4:0]                   cr_offset,
  input  logic [CHROMA_ENTRIES*QP_W-1:0] chroma_table,

  // base matrix fetch
  input  logic                         fetch_start,
  input  logic                         fetch_buffer,
  input  logic [1:0]                   fetch_size,
  input  logic [1:0]                   fetch_comp,
  input  logic                         fetch_list,
  output logic                         fetch_busy,
  output logic [1:0]                   loaded,

  // QP index of a candidate
  input  logic                         map_valid,
  input  logic [QP_W-1:0]              map_qp,
  input  logic [1:0]                   map_comp,
  input  logic [1:0]                   map_size,
  input  logic [3:0]                   map_tag,
  output logic                         map_out_valid,
  output logic [6:0]                   map_out_qpp,
  output logic [4:0]                   map_out_qbits,
  output logic [2:0]                   map_out_rem,
  output logic [3:0]                   map_out_tag,

  // step products, four cycles after the token
  /* verilator lint_off UNUSEDSIGNAL */
  input  beat_token_t                  token,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0][WS_W-1:0]   ws
);

  // fetch sequence
  logic [5:0] fetch_base;
  logic [2:0] fetch_words;
  logic [2:0] dc_index;
  logic [2:0] issue_count;
  logic       issuing;
  logic       buffer;
  logic [2:0] matrix_id;

  assign matrix_id = 3'(3 * fetch_list) + 3'(fetch_comp);

  // keep the matrix of each buffer while its bank word is unchanged
  logic [1:0]      held_valid;
  logic [1:0][5:0] held_key;
  logic [5:0]      fetch_key;
  logic            reuse;
  logic            fetch_new;

  assign fetch_key = {active_bank, fetch_size, fetch_comp, fetch_list};
  assign reuse = held_valid[fetch_buffer] & (held_key[fetch_buffer] == fetch_key);
  assign fetch_new = fetch_start & ~reuse;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (fetch_new & (fetch_buffer == b[0])) begin
        held_key[b] <= fetch_key;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      issue_count <= '0;
    end else if (fetch_new) begin
      issuing <= 1'b1;
      issue_count <= '0;
    end else if (issuing) begin
      issue_count <= issue_count + 3'd1;
      if (issue_count == fetch_words - 3'd1) begin
        issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_new) begin
      buffer <= fetch_buffer;
      case (fetch_size)
        2'd0: fetch_base <= 6'(matrix_id);
        2'd1: fetch_base <= 6'd6 + {1'b0, matrix_id, 2'b00};
        2'd2: fetch_base <= 6'd30 + {1'b0, matrix_id, 2'b00};
        default: fetch_base <= (fetch_comp == 2'd0) ? 6'd54 + {3'b000, fetch_list, 2'b00} : 6'd30 + {1'b0, matrix_id, 2'b00};
      endcase
      case (fetch_size)
        2'd0: fetch_words <= 3'd1;
        2'd1: fetch_words <= 3'd4;
        default: fetch_words <= 3'd5;
      endcase
      dc_index <= ((fetch_size == 2'd3) & (fetch_comp == 2'd0)) ? 3'd6 + {2'b00, fetch_list} : matrix_id;
    end
  end

  // bank SRAM inputs
  logic       write_inactive;
  logic [5:0] fetch_addr;
  logic       fetch_dc;
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [1:0][5:0] bank_addr;
  logic [1:0][255:0] bank_data;

  assign write_inactive = wt_valid;
  assign fetch_dc = issue_count[2];
  assign fetch_addr = fetch_dc ? 6'd62 : fetch_base + {4'b0000, issue_count[1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_ce[b] <= (issuing & (active_bank == b[0])) | (write_inactive & (active_bank != b[0]));
        bank_we[b] <= write_inactive & (active_bank != b[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_addr[b] <= (write_inactive & (active_bank != b[0])) ? wt_addr : fetch_addr;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    qnt_sram_64x256 u_sram (
      .clk  (clk),
      .ce   (bank_ce[b]),
      .we   (bank_we[b]),
      .addr (bank_addr[b]),
      .wdata(wt_data),
      .rdata(bank_data[b])
    );
  end

  // follow each fetched word
  logic       read_valid;
  logic       read_bank;
  logic [1:0] read_quarter;
  logic       read_dc;
  logic       read_last;
  logic       sample_valid;
  logic       sample_bank;
  logic [1:0] sample_quarter;
  logic       sample_dc;
  logic       sample_last;
  logic       word_valid;
  logic [1:0] word_quarter;
  logic       word_dc;
  logic       word_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      sample_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= issuing;
      sample_valid <= read_valid;
      word_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= active_bank;
    read_quarter <= issue_count[1:0];
    read_dc <= fetch_dc;
    read_last <= issue_count == fetch_words - 3'd1;
    sample_bank <= read_bank;
    sample_quarter <= read_quarter;
    sample_dc <= read_dc;
    sample_last <= read_last;
    word_quarter <= sample_quarter;
    word_dc <= sample_dc;
    word_last <= sample_last;
  end

  // register the bank output
  logic         word_clk;
  logic [255:0] word_data;

  qnt_clock_gate u_gate_word (
    .clk        (clk),
    .enable     (sample_valid),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= bank_data[sample_bank];
  end

  // load the matrix registers
  logic [1:0][3:0][255:0] matrix;
  logic [1:0][15:0]       dc_entry;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic quarter_clk;

      qnt_clock_gate u_gate_quarter (
        .clk        (clk),
        .enable     (word_valid & ~word_dc & (buffer == b[0]) & (word_quarter == q[1:0])),
        .test_enable(scan_en),
        .gated_clk  (quarter_clk)
      );

      logic [255:0] quarter;

      always_ff @(posedge quarter_clk) begin
        quarter <= word_data;
      end

      assign matrix[b][q] = quarter;
    end

    logic dc_clk;

    qnt_clock_gate u_gate_dc (
      .clk        (clk),
      .enable     (word_valid & word_dc & (buffer == b[0])),
      .test_enable(scan_en),
      .gated_clk  (dc_clk)
    );

    logic [15:0] dc_value;

    always_ff @(posedge dc_clk) begin
      dc_value <= word_data[16 * dc_index +: 16];
    end

    assign dc_entry[b] = dc_value;
  end

  // matrix state
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= '0;
      fetch_busy <= 1'b0;
    end else begin
      if (fetch_new) begin
        fetch_busy <= 1'b1;
      end else if (word_valid & word_last) begin
        fetch_busy <= 1'b0;
      end
      for (int b = 0; b < 2; b++) begin
        if (fetch_new & (fetch_buffer == b[0])) begin
          loaded[b] <= 1'b0;
        end else if (word_valid & word_last & (buffer == b[0])) begin
          loaded[b] <= 1'b1;
        end
      end
    end
  end

  // A ring write reaches only the inactive bank, so it drops the buffers held from that bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fetch_new & (fetch_buffer == b[0])) begin
          held_valid[b] <= 1'b0;
        end else if (word_valid & word_last & (buffer == b[0])) begin
          held_valid[b] <= 1'b1;
        end else if (wt_valid & (held_key[b][5] != active_bank)) begin
          held_valid[b] <= 1'b0;
        end
      end
    end
  end

  // clip the chroma index
  logic signed [7:0] offset;
  logic signed [7:0] shifted;
  logic signed [7:0] qp_max;
  logic              map_valid_1;
  logic              chroma_1;
  logic [1:0]        size_1;
  logic [3:0]        tag_1;
  logic signed [7:0] index_1;
  logic [6:0]        table_index_raw;

  assign offset = (map_comp == 2'd1) ? 8'(signed'(cb_offset)) : 8'(signed'(cr_offset));
  assign qp_max = codec ? 8'sd63 : 8'sd57;

  always_comb begin
    if (map_comp == 2'd0) begin
      shifted = 8'(signed'(map_qp));
    end else begin
      shifted = 8'(signed'(map_qp)) + offset;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid_1 <= 1'b0;
    end else begin
      map_valid_1 <= map_valid;
    end
  end

  always_ff @(posedge clk) begin
    chroma_1 <= map_comp != 2'd0;
    size_1 <= map_size;
    tag_1 <= map_tag;
    if (shifted < -8'sd12) begin
      index_1 <= -8'sd12;
    end else if ((map_comp != 2'd0) & (shifted > qp_max)) begin
      index_1 <= qp_max;
    end else if (shifted > 8'sd63) begin
      index_1 <= 8'sd63;
    end else begin
      index_1 <= shifted;
    end
  end

  // look up the chroma QP
  logic              map_valid_2;
  logic [1:0]        size_2;
  logic [3:0]        tag_2;
  logic signed [7:0] qc_2;
  logic [6:0]        table_index;
  logic signed [7:0] table_qc;

  // Clamp the index to the table, which the clip above already ensures, so
  // that no lookup can fall past the last entry.
  assign table_index_raw = 7'(index_1 + 8'sd12);
  assign table_index = (table_index_raw > 7'd75) ? 7'd75 : table_index_raw;
  assign table_qc = 8'(signed'(chroma_table[QP_W * table_index +: QP_W]));

  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid_2 <= 1'b0;
    end else begin
      map_valid_2 <= map_valid_1;
    end
  end

  // a table entry outside -12 to 63 is held to that range
  always_ff @(posedge clk) begin
    size_2 <= size_1;
    tag_2 <= tag_1;
    if (~chroma_1) begin
      qc_2 <= index_1;
    end else if (table_qc < -8'sd12) begin
      qc_2 <= -8'sd12;
    end else begin
      qc_2 <= table_qc;
    end
  end

  // split the QP index
  logic [6:0] qpp;
  logic [3:0] per;
  logic [2:0] rem;

  assign qpp = 7'(qc_2 + 8'sd12);
  assign per = 4'(qpp / 7'd6);
  assign rem = 3'(qpp % 7'd6);

  always_ff @(posedge clk) begin
    if (rst) begin
      map_out_valid <= 1'b0;
    end else begin
      map_out_valid <= map_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    map_out_qpp <= qpp;
    map_out_qbits <= 5'd14 + 5'(per) + 5'(2'd3 - size_2);
    map_out_rem <= rem;
    map_out_tag <= tag_2;
  end

  // choose the matrix row and column pattern
  logic [6:0]      beat;
  logic [2:0]      row;
  logic [6:0]      mode;
  logic [1:0][7:0] row_select;
  logic [6:0]      mode_select;
  logic            dc_select;
  logic            zero_1;
  logic            buffer_1;
  logic [14:0]     scale_1;

  assign beat = {token.word, token.high};

  always_comb begin
    case (token.size)
      2'd0: row = beat[2:0];
      2'd1: row = beat[2:0];
      2'd2: row = beat[4:2];
      default: row = beat[6:4];
    endcase
    case (token.size)
      2'd0: mode = 7'b0000001;
      2'd1: mode = 7'b0000001;
      2'd2: mode = beat[0] ? 7'b0000100 : 7'b0000010;
      default: mode = 7'(7'b0001000 << beat[1:0]);
    endcase
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      row_select[b] <= (token.buffer == b[0]) ? 8'(8'd1 << row) : 8'd0;
    end
    mode_select <= mode;
    dc_select <= token.size[1] & (beat == 7'd0);
    zero_1 <= token.skip;
    buffer_1 <= token.buffer;
    scale_1 <= quant_scale(token.rem);
  end

  // select the row, then each lane's entry
  logic [127:0]           row_data;
  logic [LANES-1:0][15:0] entry;
  logic [LANES-1:0][15:0] recip;
  logic [14:0]            scale_2;

  always_comb begin
    row_data = '0;
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 8; r++) begin
        row_data = row_data | ({128{row_select[b][r]}} & matrix[b][r / 2][128 * (r % 2) +: 128]);
      end
    end
  end

  // columns: k, k/2, 4+k/2, then 2q+k/4 for q = 0 to 3
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      entry[k] = ({16{mode_select[0]}} & row_data[16 * k +: 16])
               | ({16{mode_select[1]}} & row_data[16 * (k / 2) +: 16])
               | ({16{mode_select[2]}} & row_data[16 * (4 + k / 2) +: 16])
               | ({16{mode_select[3]}} & row_data[16 * (k / 4) +: 16])
               | ({16{mode_select[4]}} & row_data[16 * (2 + k / 4) +: 16])
               | ({16{mode_select[5]}} & row_data[16 * (4 + k / 4) +: 16])
               | ({16{mode_select[6]}} & row_data[16 * (6 + k / 4) +: 16]);
    end
  end

  // skip beats carry zero so no unknown reaches the lanes
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (zero_1) begin
        recip[k] <= '0;
      end else if ((k == 0) & dc_select) begin
        recip[k] <= dc_entry[buffer_1];
      end else begin
        recip[k] <= entry[k];
      end
    end
    scale_2 <= scale_1;
  end

  // multiply in two halves
  logic [LANES-1:0][23:0] product_low;
  logic [LANES-1:0][22:0] product_high;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      product_low[k] <= recip[k] * scale_2[7:0];
      product_high[k] <= recip[k] * scale_2[14:8];
    end
  end

  // round and scale
  logic [LANES-1:0][31:0] product;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      product[k] = {1'b0, product_high[k], 8'd0} + {8'd0, product_low[k]} + 32'd2048;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      ws[k] <= product[k][30:12];
    end
  end

endmodule
