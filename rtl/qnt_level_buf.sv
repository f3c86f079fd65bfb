// Level buffers

module qnt_level_buf
  import qnt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // levels, LANE_LVL_LAT cycles after the token reached the lanes
  input  beat_token_t                  lane_token,
  input  logic [LANES-1:0][COEF_W-1:0] level,

  // stream read
  input  logic                         rd_en,
  input  logic [2:0]                   rd_slot,
  input  logic [5:0]                   rd_word,
  output logic [3:0][63:0]             rd_data
);

  // follow the token through the lanes
  beat_token_t delay [LANE_LVL_LAT];

  always_ff @(posedge clk) begin
    delay[0] <= lane_token;
    for (int i = 1; i < LANE_LVL_LAT; i++) begin
      delay[i] <= delay[i - 1];
    end
    if (rst) begin
      for (int i = 0; i < LANE_LVL_LAT; i++) begin
        delay[i].valid <= 1'b0;
      end
    end
  end

  // pack two beats per slice
  /* verilator lint_off UNUSEDSIGNAL */
  beat_token_t      beat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][31:0] low_hold;
  logic             wr_en;
  logic             wr_set;
  logic [7:0]       wr_addr;
  logic [3:0][63:0] wr_data;

  assign beat = delay[LANE_LVL_LAT - 1];

  always_ff @(posedge clk) begin
    if (beat.valid & ~beat.high) begin
      low_hold <= level;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= beat.valid & beat.high & ~beat.skip;
    end
  end

  always_ff @(posedge clk) begin
    if (beat.valid & beat.high) begin
      wr_set <= beat.slot[2];
      wr_addr <= {beat.slot[1:0], beat.word};
      for (int j = 0; j < 4; j++) begin
        wr_data[j] <= {level[2 * j + 1], level[2 * j], low_hold[j]};
      end
    end
  end

  // two sets of four slot-sized slices
  logic [7:0] addr;
  logic [1:0] ce;

  assign addr = wr_en ? wr_addr : {rd_slot[1:0], rd_word};
  assign ce[0] = (wr_en & ~wr_set) | (rd_en & ~rd_slot[2]);
  assign ce[1] = (wr_en & wr_set) | (rd_en & rd_slot[2]);

  logic [1:0][3:0][63:0] macro_data;

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar j = 0; j < 4; j++) begin : g_slice
      qnt_sram_256x64 u_sram (
        .clk  (clk),
        .ce   (ce[s]),
        .we   (wr_en),
        .addr (addr),
        .wdata(wr_data[j]),
        .rdata(macro_data[s][j])
      );
    end
  end

  // register the read word
  logic read_done;
  logic read_set;
  logic data_clk;

  always_ff @(posedge clk) begin
    read_done <= rd_en;
    read_set <= rd_slot[2];
  end

  qnt_clock_gate u_gate_data (
    .clk        (clk),
    .enable     (read_done),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= macro_data[read_set];
  end

`ifndef SYNTHESIS
  // writes and stream reads take alternate cycles
  assert property (@(posedge clk) !((wr_en === 1'b1) && (rd_en === 1'b1)));
`endif

endmodule
