// Behavioural model of the 64 x 256 SRAM macro

module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] mem [0:63];
  integer     word;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      // spoil the array on unknown control
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < 64; word = word + 1)
          mem[word] <= {256{1'bx}};
        rd_out <= {256{1'bx}};
      end else begin
        // write the new word, return the old one
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      // drop the read data after an idle edge
      rd_out <= {256{1'bx}};
    end
  end

endmodule
