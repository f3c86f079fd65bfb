// Reset from unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_PERIOD = 0.3367;
  localparam real RING_HALF_PERIOD = 2.0;
  localparam int RESET_RING_CYCLES = 6;
  localparam int RUN_RING_CYCLES = 40;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // coefficient stream, idle
  logic coef_valid = 1'b0;
  logic coef_ready;
  logic [127:0] coef_data = '0;
  logic [1:0] coef_cand = '0;
  logic coef_cand_last = 1'b0;
  logic coef_last = 1'b0;
  logic [1:0] coef_size = '0;
  logic [1:0] coef_comp = '0;
  logic coef_list = 1'b0;
  logic [6:0] coef_qp = '0;
  logic [3:0] coef_x = '0;
  logic [3:0] coef_y = '0;
  logic coef_qg_first = 1'b0;
  logic coef_cu_last = 1'b0;
  logic [3:0] coef_cu_x = '0;
  logic [3:0] coef_cu_y = '0;
  logic [3:0] coef_cu_w = '0;
  logic [3:0] coef_cu_h = '0;
  logic coef_ctu_first = 1'b0;
  logic coef_row_first = 1'b0;
  logic [6:0] coef_above_qp = '0;
  logic coef_above_avail = 1'b0;
  logic coef_skip = 1'b0;

  // result record and level stream
  logic res_valid;
  logic [1:0] res_winner;
  logic [6:0] res_qp;
  logic [6:0] res_dqp;
  logic res_coded;
  logic res_error;
  logic lvl_valid;
  logic [127:0] lvl_data;
  logic lvl_first;
  logic lvl_last;

  // ring, scan and test, functional and idle
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_in_ring = 1'b0;
  logic scan_out_ring;
  logic scan_en = 1'b0;
  logic scan_en_out;
  logic test_mode = 1'b0;
  logic test_mode_out;

  qnt dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .coef_cand       (coef_cand),
    .coef_cand_last  (coef_cand_last),
    .coef_last       (coef_last),
    .coef_size       (coef_size),
    .coef_comp       (coef_comp),
    .coef_list       (coef_list),
    .coef_qp         (coef_qp),
    .coef_x          (coef_x),
    .coef_y          (coef_y),
    .coef_qg_first   (coef_qg_first),
    .coef_cu_last    (coef_cu_last),
    .coef_cu_x       (coef_cu_x),
    .coef_cu_y       (coef_cu_y),
    .coef_cu_w       (coef_cu_w),
    .coef_cu_h       (coef_cu_h),
    .coef_ctu_first  (coef_ctu_first),
    .coef_row_first  (coef_row_first),
    .coef_above_qp   (coef_above_qp),
    .coef_above_avail(coef_above_avail),
    .coef_skip       (coef_skip),
    .res_valid       (res_valid),
    .res_winner      (res_winner),
    .res_qp          (res_qp),
    .res_dqp         (res_dqp),
    .res_coded       (res_coded),
    .res_error       (res_error),
    .lvl_valid       (lvl_valid),
    .lvl_data        (lvl_data),
    .lvl_first       (lvl_first),
    .lvl_last        (lvl_last),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_in_ring    (scan_in_ring),
    .scan_out_ring   (scan_out_ring),
    .scan_en         (scan_en),
    .scan_en_out     (scan_en_out),
    .test_mode       (test_mode),
    .test_mode_out   (test_mode_out)
  );

  // run both clocks at their functional rates
  always #(CORE_HALF_PERIOD) clk = ~clk;
  always #(RING_HALF_PERIOD) ring_clk = ~ring_clk;

  // Sample on falling edges, half a period after each register update.
  bit held = 1'b0;
  bit released = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_samples = 0;
  int offers_in_reset = 0;

  // Report the first bad sample of each output, and count them all.
  bit reported [string];

  task automatic note_unknown(string name, string value);
    unknown_samples++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("check: unknown %s %s at %0t ps, first sample", name, value, $realtime);
    end
  endtask

  task automatic note_offer(string name);
    offers_in_reset++;
    if (!reported.exists({name, " in reset"})) begin
      reported[{name, " in reset"}] = 1'b1;
      $display("check: %s is not 0 in reset at %0t ps, first sample", name, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (held) begin
      if (coef_ready !== 1'b0) note_offer("coef_ready");
      if (res_valid !== 1'b0) note_offer("res_valid");
      if (lvl_valid !== 1'b0) note_offer("lvl_valid");
    end
    if (held || released) begin
      core_samples++;
      if ($isunknown(coef_ready)) note_unknown("coef_ready", $sformatf("%b", coef_ready));
      if ($isunknown(res_valid)) note_unknown("res_valid", $sformatf("%b", res_valid));
      if ($isunknown(lvl_valid)) note_unknown("lvl_valid", $sformatf("%b", lvl_valid));
      if ($isunknown(scan_out)) note_unknown("scan_out", $sformatf("%b", scan_out));
      if ($isunknown(scan_en_out)) note_unknown("scan_en_out", $sformatf("%b", scan_en_out));
      if ($isunknown(test_mode_out)) note_unknown("test_mode_out", $sformatf("%b", test_mode_out));
      if (res_valid === 1'b1 && $isunknown({res_winner, res_qp, res_dqp, res_coded, res_error})) begin
        note_unknown("record under res_valid", $sformatf("%b %b %b %b %b", res_winner, res_qp, res_dqp, res_coded, res_error));
      end
      if (lvl_valid === 1'b1 && $isunknown({lvl_first, lvl_last, lvl_data})) begin
        note_unknown("level beat under lvl_valid", $sformatf("%b %b %h", lvl_first, lvl_last, lvl_data));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (held && ring_out_valid !== 1'b0) begin
      note_offer("ring_out_valid");
    end
    if (held || released) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) note_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(ring_out_data)) note_unknown("ring_out_data", $sformatf("%b", ring_out_data));
      if ($isunknown(scan_out_ring)) note_unknown("scan_out_ring", $sformatf("%b", scan_out_ring));
    end
  end

  initial begin
    // confirm the start from unknown
    #(CORE_HALF_PERIOD / 2);
    $display("check: at start phase %b, ready_q %b, ring in_valid %b, core reset %b, ring reset %b",
             dut.phase, dut.ready_q, dut.u_ring.in_valid, dut.rst, dut.ring_rst);
    if (dut.phase !== 1'bx || dut.ready_q !== 1'bx || dut.u_ring.in_valid !== 1'bx) begin
      $display("check: FAIL registers do not start unknown, so the run shows nothing");
      $error("registers do not start unknown");
      $finish;
    end

    // Sample in reset once both synchronizers have passed it on.
    repeat (3) @(posedge ring_clk);
    held = 1'b1;

    // hold both resets, then release each on a falling edge of its clock
    repeat (RESET_RING_CYCLES - 3) @(posedge ring_clk);
    @(negedge ring_clk);
    held = 1'b0;
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("check: resets held %0d ring_clk cycles, released at %0t ps", RESET_RING_CYCLES, $realtime);
    released = 1'b1;
    repeat (RUN_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    $display("check: sampled %0d clk and %0d ring_clk falling edges from the third ring_clk cycle of reset on",
             core_samples, ring_samples);

    // report the outputs at the end
    $display("check: control coef_ready %b", coef_ready);
    $display("check: control res_valid %b", res_valid);
    $display("check: control lvl_valid %b", lvl_valid);
    $display("check: control ring_out_valid %b", ring_out_valid);
    $display("check: control ring_out_data %h", ring_out_data);
    $display("check: control scan_out %h", scan_out);
    $display("check: control scan_out_ring %b", scan_out_ring);
    $display("check: control scan_en_out %b", scan_en_out);
    $display("check: control test_mode_out %b", test_mode_out);
    $display("check: data res_winner %b res_qp %b res_dqp %b res_coded %b res_error %b",
             res_winner, res_qp, res_dqp, res_coded, res_error);
    $display("check: data lvl_first %b lvl_last %b lvl_data %h", lvl_first, lvl_last, lvl_data);

    if (core_samples == 0 || ring_samples == 0) begin
      $display("check: FAIL no samples taken");
      $error("no samples taken");
    end else if (unknown_samples > 0 || offers_in_reset > 0) begin
      $display("check: FAIL %0d unknown samples of control outputs, %0d offers in reset", unknown_samples, offers_in_reset);
      $error("unknown control outputs or offers in reset");
    end else begin
      $display("check: PASS no control output is unknown in or after reset, and none offers a transfer in reset");
    end
    $finish;
  end

endmodule
