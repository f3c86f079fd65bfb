// Reset from unknown state on a netlist

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_PERIOD = 0.3367;
  localparam real RING_HALF_PERIOD = 2.0;
  localparam real RING_START = 0.91;
  localparam int WAIT_CYCLES = 3000;
  localparam int END_CYCLES = 400;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // coefficient stream
  logic coef_valid = 1'b1;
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

  // ring, scan and test
  logic ring_in_valid = 1'b1;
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

  // weight words of round(65536 / m) for m from 8 to 48
  function automatic logic [255:0] weight_word();
    logic [255:0] word;
    for (int entry = 0; entry < 16; entry++) begin
      word[16 * entry +: 16] = 16'((65536 + 16) / $urandom_range(8, 48));
    end
    return word;
  endfunction

  `include "reset_x_srams.svh"

  // run both clocks at their functional rates, out of phase
  always #(CORE_HALF_PERIOD) clk = ~clk;

  initial begin
    #(RING_START);
    forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
  end

  // failures, each reported once
  int failures = 0;
  bit reported [string];

  task automatic note_failure(string kind, string text);
    failures++;
    if (!reported.exists(kind)) begin
      reported[kind] = 1'b1;
      $display("check: %s at %0.3f ns, first case", text, $realtime);
    end
  endtask

  // Reset requests from the sequence below. Each clock's own process drives
  // its reset pin at a falling edge, so the synchronizer model in that process
  // sees every pin value that the design samples.
  bit core_reset_request = 1'b1;
  bit ring_reset_request = 1'b1;

  // core reset as its two-flop synchronizer sees it
  logic core_stage1 = 1'bx;
  logic core_stage2 = 1'bx;
  bit core_in_reset = 1'b0;
  bit core_acted = 1'b0;
  bit core_started = 1'b0;
  int core_cycle = 0;
  int core_checked = 0;

  // A core released while the ring domain is in reset gets no configuration
  // before the ring domain leaves reset and runs its handshake, which takes
  // three ring_clk cycles before the request. coef_ready must therefore stay
  // 0 up to the second ring_clk cycle after the ring release.
  bit config_hold = 1'b0;
  int config_hold_cycles = 0;
  int config_holds = 0;

  // traffic counters
  int beats_taken = 0;
  int records = 0;
  int coded_records = 0;
  int error_records = 0;
  int level_beats = 0;
  int streams = 0;
  int blocks_started = 0;
  int records_since_reset = 0;
  int streams_since_reset = 0;
  int core_entries = 0;
  int entries_in_stream = 0;
  int entries_in_block = 0;
  logic last_lvl_valid = 1'b0;

  // block on the coefficient stream
  int block_beats;
  int block_cands;
  int cand_index;
  int beat_index;
  bit block_open = 1'b0;
  bit need_row_first = 1'b1;
  bit bad_last;
  logic ready_seen = 1'b0;

  logic [1:0] block_size;
  logic [1:0] block_comp;
  logic block_list;
  int block_qp;
  logic [3:0] block_x;
  logic [3:0] block_y;
  logic [3:0] block_units;
  logic block_skip;
  logic block_row_first;
  logic block_ctu_first;
  logic [6:0] block_above_qp;
  logic block_above_avail;

  // pick the next block
  task automatic new_block();
    int size_pick = $urandom_range(19);
    block_skip = $urandom_range(19) == 0;
    block_size = size_pick < 5 ? 2'd0 : size_pick < 17 ? 2'd1 : 2'd2;
    block_units = 4'(1 << block_size);
    block_x = 4'($urandom_range(16 / block_units - 1) * block_units);
    block_y = 4'($urandom_range(16 / block_units - 1) * block_units);
    block_comp = $urandom_range(5) < 4 ? 2'd0 : 2'($urandom_range(1, 2));
    block_list = 1'($urandom_range(1));
    block_qp = $urandom_range(0, 50);
    block_row_first = need_row_first || $urandom_range(15) == 0;
    block_ctu_first = block_row_first || $urandom_range(7) == 0;
    block_above_qp = 7'($urandom_range(0, 63));
    block_above_avail = 1'($urandom_range(1));
    block_beats = block_skip ? 1 : 2 * block_units * block_units;
    block_cands = block_skip ? 1 : $urandom_range(1, 4);
    bad_last = $urandom_range(31) == 0;
    cand_index = 0;
    beat_index = 0;
    need_row_first = 1'b0;
    block_open = 1'b1;
    blocks_started++;
  endtask

  // drive every coefficient input at random, a beat that the core must not take
  task automatic drive_noise();
    coef_valid = 1'b1;
    coef_data = {$urandom, $urandom, $urandom, $urandom};
    {coef_cand, coef_cand_last, coef_last, coef_size, coef_comp, coef_list, coef_qp} = 16'($urandom);
    {coef_x, coef_y, coef_qg_first, coef_cu_last, coef_cu_x, coef_cu_y} = 18'($urandom);
    {coef_cu_w, coef_cu_h, coef_ctu_first, coef_row_first, coef_above_qp, coef_above_avail, coef_skip} = 20'($urandom);
  endtask

  // Drive the current beat. The sideband counts on a candidate's first beat
  // alone, so the other beats carry noise there.
  task automatic drive_beat();
    drive_noise();
    for (int lane = 0; lane < 8; lane++) begin
      coef_data[16 * lane +: 16] = $urandom_range(3) == 0 ? 16'd0 : 16'($urandom_range(0, 1200) - 600);
    end
    coef_last = (beat_index == block_beats - 1) ^ (bad_last && cand_index == block_cands - 1);
    if (beat_index == 0) begin
      coef_cand = 2'(cand_index);
      coef_cand_last = cand_index == block_cands - 1;
      coef_size = block_size;
      coef_comp = block_comp;
      coef_list = block_list;
      coef_qp = 7'(block_qp + 4 * cand_index);
      coef_x = block_x;
      coef_y = block_y;
      coef_qg_first = 1'b1;
      coef_cu_last = 1'b1;
      coef_cu_x = block_x;
      coef_cu_y = block_y;
      coef_cu_w = block_units - 4'd1;
      coef_cu_h = block_units - 4'd1;
      coef_ctu_first = block_ctu_first;
      coef_row_first = block_row_first;
      coef_above_qp = block_above_qp;
      coef_above_avail = block_above_avail;
      coef_skip = cand_index == 0 ? block_skip : 1'b0;
    end
  endtask

  // step past a taken beat
  task automatic advance_beat();
    beats_taken++;
    beat_index++;
    if (beat_index == block_beats) begin
      beat_index = 0;
      cand_index++;
      if (cand_index == block_cands) block_open = 1'b0;
    end
  endtask

  always @(negedge clk) begin
    bit was_in_reset;
    bit released;
    was_in_reset = core_in_reset;
    core_cycle++;

    // update the synchronizer model with the pin value of the last rising edge
    core_stage2 = core_stage1;
    core_stage1 = rst_n;
    core_in_reset = core_stage2 === 1'b0;
    released = was_in_reset && core_stage2 === 1'b1;
    if (core_in_reset) core_acted = 1'b1;

    // count the entry edges that cut a level stream or a block
    if (core_in_reset && !was_in_reset) begin
      core_entries++;
      if (last_lvl_valid === 1'b1) entries_in_stream++;
      if (block_open && (cand_index > 0 || beat_index > 0)) entries_in_block++;
    end
    last_lvl_valid = lvl_valid;

    // Show that the run starts from unknown state, or it shows nothing.
    if (core_cycle == 1) begin
      $display("check: first clk sample coef_ready %b res_valid %b lvl_valid %b", coef_ready, res_valid, lvl_valid);
      core_started = $isunknown(coef_ready) && $isunknown(res_valid) && $isunknown(lvl_valid);
    end

    // pass-through outputs, from the start
    if (scan_en_out !== scan_en) note_failure("scan_en_out", $sformatf("scan_en_out is %b, not %b", scan_en_out, scan_en));
    if (test_mode_out !== test_mode) note_failure("test_mode_out", $sformatf("test_mode_out is %b, not %b", test_mode_out, test_mode));

    // core outputs once the core reset has acted
    if (core_acted) begin
      core_checked++;
      if ($isunknown(coef_ready)) note_failure("coef_ready x", $sformatf("coef_ready is unknown (%b)", coef_ready));
      if ($isunknown(res_valid)) note_failure("res_valid x", $sformatf("res_valid is unknown (%b)", res_valid));
      if ($isunknown(lvl_valid)) note_failure("lvl_valid x", $sformatf("lvl_valid is unknown (%b)", lvl_valid));
      if (core_in_reset) begin
        if (coef_ready !== 1'b0) note_failure("coef_ready in reset", $sformatf("coef_ready is %b with the core in reset", coef_ready));
        if (res_valid !== 1'b0) note_failure("res_valid in reset", $sformatf("res_valid is %b with the core in reset", res_valid));
        if (lvl_valid !== 1'b0) note_failure("lvl_valid in reset", $sformatf("lvl_valid is %b with the core in reset", lvl_valid));
      end
      if (released && coef_ready !== 1'b0) begin
        note_failure("coef_ready after release", $sformatf("coef_ready is %b in the first cycle after the release edge", coef_ready));
      end
      if (released && ring_in_reset) begin
        config_hold = 1'b1;
        config_hold_cycles = 0;
        config_holds++;
      end
      if (config_hold && coef_ready !== 1'b0) begin
        note_failure("coef_ready before configuration",
                     $sformatf("coef_ready is %b after a core release in a ring reset, before the ring domain could send a configuration",
                               coef_ready));
      end
      if (res_valid === 1'b1 && $isunknown({res_winner, res_qp, res_dqp, res_coded, res_error})) begin
        note_failure("record x", $sformatf("record under res_valid is unknown (winner %b qp %b dqp %b coded %b error %b)",
                                           res_winner, res_qp, res_dqp, res_coded, res_error));
      end
      if (lvl_valid === 1'b1 && $isunknown({lvl_first, lvl_last})) begin
        note_failure("level framing x", $sformatf("lvl_first %b lvl_last %b under lvl_valid", lvl_first, lvl_last));
      end
      if (lvl_valid === 1'b1 && $isunknown(lvl_data)) begin
        note_failure("level data x", $sformatf("lvl_data %h under lvl_valid", lvl_data));
      end
    end

    // count the east traffic
    if (res_valid === 1'b1) begin
      records++;
      records_since_reset++;
      if (res_coded === 1'b1) coded_records++;
      if (res_error === 1'b1) error_records++;
    end
    if (lvl_valid === 1'b1) begin
      level_beats++;
      if (lvl_first === 1'b1) begin
        streams++;
        streams_since_reset++;
      end
    end

    // Offer a beat in every cycle. A block cut by a core reset is dropped
    // with the core, so the next one opens a row.
    if (coef_valid && ready_seen === 1'b1 && block_open) advance_beat();
    if (core_in_reset) begin
      block_open = 1'b0;
      need_row_first = 1'b1;
      records_since_reset = 0;
      streams_since_reset = 0;
      drive_noise();
    end else begin
      if (!block_open) new_block();
      drive_beat();
    end
    ready_seen = coef_ready;
    scan_in = 16'($urandom);

    rst_n = ~core_reset_request;
  end

  // ring reset as its synchronizer sees it
  logic ring_stage1 = 1'bx;
  logic ring_stage2 = 1'bx;
  bit ring_in_reset = 1'b0;
  bit ring_held = 1'b0;
  bit ring_acted = 1'b0;
  bit ring_started = 1'b0;
  int ring_cycle = 0;
  int ring_checked = 0;

  // ring traffic counters
  int packets_in = 0;
  int packets_out = 0;
  int config_accepted = 0;
  int weight_words = 0;
  int first_cycle_valid = 0;
  int first_cycle_samples = 0;
  int ring_entries_in_packet = 0;
  logic last_ring_out_valid = 1'b0;
  bit [6:0] subwords_known = '0;

  // marked packets around each ring release
  logic [31:0] stamp_data = 32'hA5A5_0000;
  logic [31:0] pass_stamp;
  int pass_deadline = 0;
  int passed_stamps = 0;
  logic [31:0] drop_stamp;
  int drop_deadline = 0;
  int dropped_stamps = 0;

  // a read of address 0x03 right behind the first packet after each ring
  // release, which must return 0 with every bit known
  logic read_next = 1'b0;
  int read_deadline = 0;
  int reads_checked = 0;

  // Unicast write to ERRORS with hop count 1, forwarded unchanged but for the
  // hop count, so the packet can be found at the north pins.
  function automatic logic [47:0] stamp_packet(logic [31:0] data);
    return {4'd1, 1'b0, 1'b1, 1'b0, 1'b0, 8'h02, data};
  endfunction

  // pick a register packet
  task automatic drive_packet();
    logic [3:0] hop = $urandom_range(9) == 0 ? 4'($urandom_range(1, 15)) : 4'd0;
    logic broadcast = $urandom_range(19) == 0;
    logic write = $urandom_range(9) < 6;
    logic executed = $urandom_range(19) == 0;
    logic error = $urandom_range(19) == 0;
    logic [7:0] addr;
    logic [31:0] data = $urandom;
    int pick = $urandom_range(17);

    if (write) begin
      case (pick)
        0: begin addr = 8'h04; data = 32'($urandom_range(0, 20'hFFFFF)); end
        1: begin addr = 8'h05; data = 32'($urandom_range(1)); end
        2: begin addr = 8'h06; data = 32'($urandom_range(3, 7)); end
        3: begin addr = 8'h07; data = 32'(7'($urandom_range(0, 75) - 12)); end
        4: begin addr = 8'h08; data = {19'd0, 5'($urandom_range(0, 24) - 12), 3'd0, 5'($urandom_range(0, 24) - 12)}; end
        5: begin addr = $urandom_range(3) == 0 ? 8'h09 : 8'h04; data = 32'($urandom_range(1)); end
        6: begin addr = 8'h0A; data = 32'($urandom_range(0, 63)); end
        7, 8, 11, 12, 13, 14, 15: begin
          addr = 8'(8'h10 + $urandom_range(0, 7));
          data = {16'((65536 + 16) / $urandom_range(8, 48)), 16'((65536 + 16) / $urandom_range(8, 48))};
          // Send a word only once every sub-word holds data, because the
          // sub-words have no reset.
          if (addr == 8'h17 && subwords_known != 7'h7F) addr = 8'(8'h10 + $urandom_range(0, 6));
        end
        9: begin
          addr = 8'(8'h40 + $urandom_range(0, 18));
          for (int entry = 0; entry < 4; entry++) data[8 * entry +: 8] = 8'($urandom_range(0, 75) - 12) & 8'h7F;
        end
        10: addr = 8'h02;
        default: addr = 8'($urandom);
      endcase
    end else begin
      addr = pick < 11 ? 8'(pick) : 8'(8'h40 + $urandom_range(0, 18));
    end
    ring_in_valid = $urandom_range(9) < 8;
    ring_in_data = {hop, broadcast, write, executed, error, addr, data};
    if (ring_in_valid) packets_in++;
  endtask

  // watch a packet that leaves
  task automatic note_packet(logic [47:0] packet);
    logic [3:0] hop = packet[47:44];
    logic broadcast = packet[43];
    logic write = packet[42];
    logic executed = packet[41];
    logic error = packet[40];
    logic [7:0] addr = packet[39:32];
    packets_out++;
    if (pass_deadline > 0 && packet == {4'd0, 4'b0100, 8'h02, pass_stamp}) begin
      passed_stamps++;
      pass_deadline = 0;
    end
    if (read_deadline > 0 && packet[47:32] === 16'h0203) begin
      if (packet[31:0] !== 32'd0) begin
        note_failure("read of 0x03", $sformatf("returned %h in the ring cycle after the release's marked packet", packet[31:0]));
      end
      reads_checked++;
      read_deadline = 0;
    end
    if (drop_deadline > 0 && packet[31:0] == drop_stamp && packet[39:32] == 8'h02) begin
      note_failure("ring drop stamp", $sformatf("packet %h sampled at the ring release edge left the copy", packet));
    end
    if (hop == 4'd0 && !broadcast && write && executed && !error) begin
      if (addr >= 8'h04 && addr <= 8'h09 || addr >= 8'h40 && addr <= 8'h52) config_accepted++;
      if (addr >= 8'h10 && addr <= 8'h16) subwords_known[addr[2:0]] = 1'b1;
      if (addr == 8'h17) weight_words++;
    end
  endtask

  always @(negedge ring_clk) begin
    bit was_in_reset;
    bit released;
    bit release_next;
    was_in_reset = ring_in_reset;
    ring_cycle++;

    // update the synchronizer model with the pin value of the last rising edge
    ring_stage2 = ring_stage1;
    ring_stage1 = ring_rst_n;
    ring_in_reset = ring_stage2 === 1'b0;
    released = was_in_reset && ring_stage2 === 1'b1;
    release_next = ring_in_reset && ring_stage1 === 1'b1;

    // Allow one ring cycle for a register at the north pins. It is loaded at
    // the entry edge, so in the first reset cycle it can still forward the
    // packet handled before the reset. ring_out_valid must be 0 from the
    // second reset cycle on, and known from the second cycle of the first
    // reset on. A copy without that register drives 0 from the first cycle.
    ring_held = ring_in_reset && was_in_reset;
    if (ring_held) ring_acted = 1'b1;

    if (config_hold && !ring_in_reset) begin
      config_hold_cycles++;
      if (config_hold_cycles == 2) config_hold = 1'b0;
    end

    if (ring_cycle == 1) begin
      $display("check: first ring_clk sample ring_out_valid %b", ring_out_valid);
      ring_started = $isunknown(ring_out_valid);
    end

    if (ring_acted) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) note_failure("ring_out_valid x", $sformatf("ring_out_valid is unknown (%b)", ring_out_valid));
      if (ring_held && ring_out_valid !== 1'b0) begin
        note_failure("ring_out_valid in reset", $sformatf("ring_out_valid is %b in the second or a later cycle of a ring reset", ring_out_valid));
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        note_failure("ring data x", $sformatf("ring_out_data %h under ring_out_valid", ring_out_data));
      end
    end

    // count the first reset cycles in which a packet still left
    if (ring_in_reset && !was_in_reset && ring_stage1 !== 1'bx) begin
      first_cycle_samples++;
      if (ring_out_valid === 1'b1) first_cycle_valid++;
      if (last_ring_out_valid === 1'b1) ring_entries_in_packet++;
    end
    last_ring_out_valid = ring_out_valid;

    // Watch the north pins. A marked packet must leave within two cycles,
    // the hop through a north register included.
    if (ring_out_valid === 1'b1) note_packet(ring_out_data);
    if (pass_deadline > 0 && ring_cycle > pass_deadline) begin
      note_failure("ring pass stamp", $sformatf("packet %h offered in the first ring cycle after the release did not leave", stamp_packet(pass_stamp)));
      pass_deadline = 0;
    end
    // A ring reset that comes back at once drops the read, as it may.
    if (read_deadline > 0 && ring_cycle > read_deadline) begin
      if (!ring_in_reset) note_failure("read of 0x03", "the read offered after the release's marked packet did not leave");
      read_deadline = 0;
    end
    if (drop_deadline > 0 && ring_cycle > drop_deadline) begin
      dropped_stamps++;
      drop_deadline = 0;
    end

    // offer packets, marked ones at the release edge and the edge after it
    if (release_next) begin
      stamp_data++;
      drop_stamp = stamp_data;
      drop_deadline = ring_cycle + 3;
      ring_in_valid = 1'b1;
      ring_in_data = stamp_packet(drop_stamp);
    end else if (released) begin
      stamp_data++;
      pass_stamp = stamp_data;
      pass_deadline = ring_cycle + 2;
      ring_in_valid = 1'b1;
      ring_in_data = stamp_packet(pass_stamp);
      read_next = 1'b1;
    end else if (read_next) begin
      read_next = 1'b0;
      read_deadline = ring_cycle + 2;
      ring_in_valid = 1'b1;
      ring_in_data = {4'd0, 4'b0000, 8'h03, 32'h5A5A_5A5A};
    end else begin
      drive_packet();
    end
    scan_in_ring = 1'($urandom);

    ring_rst_n = ~ring_reset_request;
  end

  // waits for time and for traffic
  bit timed_out = 1'b0;

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_stream(string why);
    int start = core_cycle;
    while (!timed_out && (streams_since_reset == 0 || lvl_valid !== 1'b1 || lvl_first === 1'b1)) begin
      @(negedge clk);
      if (core_cycle - start > WAIT_CYCLES) begin
        $display("check: no level stream within %0d clk cycles %s at %0.3f ns", WAIT_CYCLES, why, $realtime);
        timed_out = 1'b1;
      end
    end
  endtask

  task automatic wait_config(string why);
    int start = core_cycle;
    int seen = config_accepted;
    while (!timed_out && config_accepted == seen) begin
      @(negedge ring_clk);
      if (core_cycle - start > WAIT_CYCLES) begin
        $display("check: no accepted configuration write within %0d clk cycles %s at %0.3f ns", WAIT_CYCLES, why, $realtime);
        timed_out = 1'b1;
      end
    end
  endtask

  // describe the resets of the first round alone
  bit describe = 1'b1;

  // hold the core reset for a number of clk cycles
  task automatic core_reset(int cycles, string why);
    @(negedge clk);
    if (describe) $display("check: %0.3f ns core reset alone for %0d clk cycles, %s (%0d records, %0d streams since the last)",
             $realtime, cycles, why, records_since_reset, streams_since_reset);
    core_reset_request = 1'b1;
    wait_core(cycles);
    core_reset_request = 1'b0;
  endtask

  // hold the ring reset for a number of ring_clk cycles
  task automatic ring_reset(int cycles, string why);
    @(negedge ring_clk);
    if (describe) $display("check: %0.3f ns ring reset alone for %0d ring_clk cycles, %s", $realtime, cycles, why);
    ring_reset_request = 1'b1;
    wait_ring(cycles);
    ring_reset_request = 1'b0;
  endtask

  initial begin
    int seed;
    int rounds;
    string reasons;
    seed = 1;
    rounds = 4;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));
    $display("check: seed %0d, %0d rounds of resets", seed, rounds);

    // Both resets are asserted from the start. Fill the SRAMs once both
    // domains are in reset.
    wait (core_in_reset && ring_held);
    fill_srams();
    $display("check: %0.3f ns both domains in reset, SRAM arrays filled", $realtime);
    wait_ring(3);
    core_reset_request = 1'b0;
    wait_ring(2);
    ring_reset_request = 1'b0;
    $display("check: %0.3f ns core reset released, ring reset two ring_clk cycles later", $realtime);

    for (int round = 1; round <= rounds; round++) begin
      describe = round == 1;
      if (round == 1 || round % 8 == 0) $display("check: %0.3f ns round %0d of %0d", $realtime, round, rounds);

      // core reset alone, a level stream under way
      wait_stream("before the core reset");
      wait_core($urandom_range(0, 4));
      core_reset($urandom_range(3, 8), "a level stream under way");

      // ring reset alone while a configuration write crosses to the core
      wait_stream("after the core reset");
      wait_config("before the ring reset");
      ring_reset($urandom_range(2, 4), "after an accepted configuration write");

      // shortest core reset, right after a configuration write
      wait_stream("after the ring reset");
      wait_config("before the short core reset");
      wait_core($urandom_range(0, 3));
      core_reset(2, "after an accepted configuration write");

      // both resets, the core released first while the ring is held
      wait_stream("after the short core reset");
      @(negedge clk);
      if (describe) $display("check: %0.3f ns core reset, then ring reset, core released first", $realtime);
      core_reset_request = 1'b1;
      wait_core($urandom_range(1, 8));
      ring_reset_request = 1'b1;
      wait_ring($urandom_range(2, 4));
      core_reset_request = 1'b0;
      wait_ring($urandom_range(1, 6));
      ring_reset_request = 1'b0;

      // both resets at once, the ring released first
      wait_stream("after the core and ring resets");
      @(negedge ring_clk);
      if (describe) $display("check: %0.3f ns both resets at once, ring released first", $realtime);
      core_reset_request = 1'b1;
      ring_reset_request = 1'b1;
      wait_ring($urandom_range(2, 4));
      ring_reset_request = 1'b0;
      wait_core($urandom_range(1, 6));
      core_reset_request = 1'b0;

      // ring reset after a configuration write, then a core reset inside it
      wait_stream("after both resets");
      wait_config("before the ring reset around a core reset");
      @(negedge ring_clk);
      if (describe) $display("check: %0.3f ns ring reset, then a core reset inside it, ring released first", $realtime);
      ring_reset_request = 1'b1;
      wait_core($urandom_range(4, 12));
      core_reset_request = 1'b1;
      wait_ring($urandom_range(2, 4));
      ring_reset_request = 1'b0;
      wait_core($urandom_range(2, 12));
      core_reset_request = 1'b0;
      if (timed_out) break;
    end

    // run on and report
    wait_stream("after the last reset");
    wait_core(END_CYCLES);
    @(negedge ring_clk);
    @(negedge clk);
    $display("check: %0.3f ns end, %0d clk and %0d ring_clk samples checked", $realtime, core_checked, ring_checked);
    $display("check: coefficient stream: %0d blocks offered, %0d beats taken", blocks_started, beats_taken);
    $display("check: %0d core reset entries, %0d in a level stream, %0d within a block", core_entries, entries_in_stream,
             entries_in_block);
    $display("check: coefficient stream: %0d core releases in a ring reset, coef_ready 0 until the ring domain left reset",
             config_holds);
    $display("check: east: %0d records (%0d coded, %0d with res_error), %0d level beats in %0d streams",
             records, coded_records, error_records, level_beats, streams);
    $display("check: ring: %0d packets in, %0d out, %0d configuration writes and %0d weight words accepted",
             packets_in, packets_out, config_accepted, weight_words);
    $display("check: ring: %0d marked packets after a release forwarded, %0d at a release edge dropped",
             passed_stamps, dropped_stamps);
    $display("check: ring: %0d reads of 0x03 right after a release returned 0", reads_checked);
    $display("check: ring: %0d ring reset entries, %0d with a packet leaving, ring_out_valid 1 in %0d first reset cycles",
             first_cycle_samples, ring_entries_in_packet, first_cycle_valid);
    $display("check: not checked, scan_out %h scan_out_ring %b", scan_out, scan_out_ring);

    // give every reason in one line
    reasons = "";
    if (!core_started || !ring_started) reasons = {reasons, ", the outputs did not start unknown, so the run shows nothing"};
    if (failures > 0) reasons = {reasons, $sformatf(", %0d failed samples of control outputs", failures)};
    if (reads_checked == 0) reasons = {reasons, ", no read of 0x03 after a release was checked"};
    if (timed_out || records == 0 || streams == 0 || packets_out == 0) begin
      reasons = {reasons, ", the traffic stalled, so not every reset came in mid-traffic"};
    end
    if (reasons != "") begin
      $display("check: FAIL %s", reasons.substr(2, reasons.len() - 1));
      $error("reset check failed");
    end else begin
      $display("check: PASS no control output is unknown once its reset has acted, none offers a transfer in reset");
    end
    $finish;
  end

endmodule
