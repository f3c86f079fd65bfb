// Reset synchronizer

module qnt_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // sample the pin as it is, so nothing sits in front of the first stage
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_pin;
    stage2_n <= stage1_n;
  end

  // Build the bypass from cells, so that case analysis on test_mode cuts the
  // path that is not in use in each mode.
  logic test_mode_n;
  logic rst_pin;
  logic rst_sync;

  INVx1_ASAP7_75t_R u_test_mode_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  NOR2x1_ASAP7_75t_R u_bypass (
    .A(test_mode_n),
    .B(rst_n_pin),
    .Y(rst_pin)
  );

  NOR2x1_ASAP7_75t_R u_synced (
    .A(test_mode),
    .B(stage2_n),
    .Y(rst_sync)
  );

  OR2x2_ASAP7_75t_R u_select (
    .A(rst_pin),
    .B(rst_sync),
    .Y(rst)
  );

endmodule
