// Configuration crossing, core side

module qnt_cfg_rx
  import qnt_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         xfer_req,
  input  logic         xfer_is_weight,
  input  config_t      xfer_config,
  input  logic [5:0]   xfer_weight_addr,
  input  logic [255:0] xfer_weight_data,
  output logic         xfer_ack,

  output logic         cfg_valid,
  output config_t      cfg_received,
  output logic         cfg_taken,
  output logic         wt_valid,
  output logic [5:0]   wt_addr,
  output logic [255:0] wt_data
);

  // synchronize the request
  logic req_sync;

  qnt_sync2 u_sync_req (
    .clk(clk),
    .d  (xfer_req),
    .q  (req_sync)
  );

  // take on a rising request that was seen low since reset ended
  logic armed;
  logic take;
  logic take_config;
  logic take_weight;

  assign take = req_sync & armed;
  assign take_config = take & ~xfer_is_weight;
  assign take_weight = take & xfer_is_weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      xfer_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_taken <= 1'b0;
      wt_valid <= 1'b0;
    end else begin
      armed <= ~req_sync;
      xfer_ack <= take | (xfer_ack & req_sync);
      cfg_valid <= take_config;
      wt_valid <= take_weight;
      if (take_config) cfg_taken <= 1'b1;
    end
  end

  // capture the configuration
  logic config_clk;

  qnt_clock_gate u_gate_config (
    .clk        (clk),
    .enable     (take_config | rst),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_received <= '0;
    end else begin
      cfg_received <= xfer_config;
    end
  end

  // capture the weight word, valid with wt_valid only
  logic weight_clk;

  qnt_clock_gate u_gate_weight (
    .clk        (clk),
    .enable     (take_weight),
    .test_enable(scan_en),
    .gated_clk  (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    wt_addr <= xfer_weight_addr;
    wt_data <= xfer_weight_data;
  end

endmodule
