// Reset synchronizer

module qnt_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // sample the pin directly
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_pin;
    stage2_n <= stage1_n;
  end

  // bypass in test mode
  assign rst = test_mode ? ~rst_n_pin : ~stage2_n;

endmodule
