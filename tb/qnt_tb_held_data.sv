// Crossing held-data check

// The held data must not change from the rise of xfer_req to the fall of
// xfer_ack. A request that falls with no acknowledge is closed after two quiet
// edges, because a core that saw it late may still take the data then, and
// the ring reloads no held register until its third edge after the request
// fell.
module qnt_tb_held_data
  import qnt_pkg::*;
(
  input logic           clock,
  input logic           request,
  input logic           acknowledge,
  input logic           is_weight,
  input config_t        config_word,
  input logic [5:0]     weight_addr,
  input logic [255:0]   weight_data
);

  logic           open = 1'b0;
  logic           request_last = 1'b0;
  logic           acknowledge_last = 1'b0;
  int             quiet = 0;
  int             transfers = 0;
  realtime        opened_at = 0;
  logic           held_is_weight;
  config_t        held_config;
  logic [5:0]     held_weight_addr;
  logic [255:0]   held_weight_data;

  // report the first field that moved
  function automatic string changed_field();
    if (is_weight !== held_is_weight) return $sformatf("xfer_is_weight %b -> %b", held_is_weight, is_weight);
    if (config_word !== held_config) return "xfer_config";
    if (weight_addr !== held_weight_addr) return $sformatf("xfer_weight_addr %0d -> %0d", held_weight_addr, weight_addr);
    if (weight_data !== held_weight_data) return "xfer_weight_data";
    return "";
  endfunction

  // compare at every edge of this clock, then open or close the transfer
  always @(posedge clock) begin : held_data_check
    string field;
    if (open) begin
      field = changed_field();
      assert (field == "") else begin
        $display("BENCH FAIL: held data: %s changed in a transfer, request seen high at %0t (%m)", field, opened_at);
        $error("held data changed between the request rising and the acknowledge falling");
        $finish;
      end
      if (acknowledge_last === 1'b1 && acknowledge === 1'b0) begin
        open = 1'b0;
      end else if (request === 1'b0 && acknowledge === 1'b0) begin
        quiet++;
        if (quiet >= 2) open = 1'b0;
      end else begin
        quiet = 0;
      end
      if (!open) begin
        transfers++;
        if (transfers == 1) $display("[%0t] held data: first transfer checked (%m)", $time);
      end
    end
    if (!open && request === 1'b1 && request_last === 1'b0) begin
      open = 1'b1;
      quiet = 0;
      opened_at = $realtime;
      held_is_weight = is_weight;
      held_config = config_word;
      held_weight_addr = weight_addr;
      held_weight_data = weight_data;
    end
    request_last = request;
    acknowledge_last = acknowledge;
  end

endmodule

// Check at the ring clock in the ring node and at the core clock in the
// receiver, each on its own module's ports. Gate-level netlists keep neither
// module, so the simulator skips both binds there and netlist runs have no
// held-data check.
bind qnt_ring qnt_tb_held_data u_held_data_ring (
  .clock      (ring_clk),
  .request    (xfer_req),
  .acknowledge(xfer_ack),
  .is_weight  (xfer_is_weight),
  .config_word(xfer_config),
  .weight_addr(xfer_weight_addr),
  .weight_data(xfer_weight_data)
);

bind qnt_cfg_rx qnt_tb_held_data u_held_data_core (
  .clock      (clk),
  .request    (xfer_req),
  .acknowledge(xfer_ack),
  .is_weight  (xfer_is_weight),
  .config_word(xfer_config),
  .weight_addr(xfer_weight_addr),
  .weight_data(xfer_weight_data)
);
