// Candidate buffers

module qnt_cand_buf (
  input  logic             clk,
  input  logic             scan_en,

  // write, from the input registers
  input  logic             wr_en,
  input  logic             wr_set,
  input  logic [7:0]       wr_addr,
  input  logic [3:0][63:0] wr_data,

  // read, from the read control registers
  input  logic             rd_en,
  input  logic             rd_set,
  input  logic [7:0]       rd_addr,
  output logic [3:0][63:0] rd_data
);

  // share the address between the write and read cycles
  logic [7:0] addr;
  logic [1:0] ce;

  assign addr = wr_en ? wr_addr : rd_addr;
  assign ce[0] = (wr_en & ~wr_set) | (rd_en & ~rd_set);
  assign ce[1] = (wr_en & wr_set) | (rd_en & rd_set);

  // two sets of four slices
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
    read_set <= rd_set;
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
  // writes and reads take alternate cycles
  assert property (@(posedge clk) !((wr_en === 1'b1) && (rd_en === 1'b1)));
`endif

endmodule
