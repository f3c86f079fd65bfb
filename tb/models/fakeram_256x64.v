// Behavioural model of the 256 x 64 SRAM macro

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  integer    word;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      // spoil the array on unknown control
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {64{1'bx}};
        rd_out <= {64{1'bx}};
      end else begin
        // write the new word, return the old one
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      // drop the read data after an idle edge
      rd_out <= {64{1'bx}};
    end
  end

endmodule
