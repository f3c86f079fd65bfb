// Register ring column, host and ring checks

  localparam int COLUMN = 8;

  // what the bench knows of the core status seen by the ring (-1 unknown)
  typedef struct {
    int busy;
    int in_reset;
    int pending;
    int bank;
  } ring_view_t;

  // one packet captured by the design
  typedef struct {
    ring_packet_t packet;
    longint due;
    ring_view_t view;
  } ring_capture_t;

  // column state
  int dut_position = 0;
  logic host_valid = 1'b0;
  logic [47:0] host_data = '0;
  logic node_valid [COLUMN];
  logic [47:0] node_data [COLUMN];
  logic node_out_valid [COLUMN];
  logic [47:0] node_out_data [COLUMN];
  qnt_ring_model copy_models [COLUMN];
  ring_packet_t host_queue [$];
  ring_packet_t host_returns [$];
  ring_capture_t dut_captures [$];
  ring_view_t view;
  longint busy_until;
  bit resend_wait;
  bit ring_check_latency = 1'b1;
  bit host_send_in_reset = 1'b0;
  event dut_capture_event;

  // bench copy of the ring reset synchronizer
  // The copy starts out of reset, as the design's synchronizer may, and the
  // ring ports are judged only once a reset has acted.
  logic ring_sync = 1'b1;
  logic ring_rst_q = 1'b0;
  logic ring_rst_seen = 1'b0;
  bit ring_reset_acted = 1'b0;

  // build the modelled copies
  initial begin : column_setup
    /*verilator unroll_disable*/
    for (int i = 0; i < COLUMN; i++) begin
      copy_models[i] = new();
      node_valid[i] = 1'b0;
      node_data[i] = '0;
      node_out_valid[i] = 1'b0;
      node_out_data[i] = '0;
    end
    view.busy = -1;
    view.in_reset = -1;
    view.pending = -1;
    view.bank = -1;
    busy_until = 0;
    resend_wait = 1'b0;
  end

  // input of one slot of the column
  function automatic logic slot_valid(int slot);
    if (slot == 0) begin
      return host_valid;
    end
    if (slot - 1 == dut_position) begin
      return ring_out_valid;
    end
    return node_out_valid[slot - 1] & ~ring_rst_q;
  endfunction

  function automatic logic [47:0] slot_data(int slot);
    if (slot == 0) begin
      return host_data;
    end
    if (slot - 1 == dut_position) begin
      return ring_out_data;
    end
    return node_out_data[slot - 1];
  endfunction

  assign ring_in_valid = slot_valid(dut_position);
  assign ring_in_data = slot_data(dut_position);

  // status of a copy without a core
  function automatic ring_status_t idle_status();
    ring_status_t status;
    status.core_bank = 1'b0;
    status.bank_pending = 1'b0;
    status.core_in_reset = 1'b0;
    status.busy = 1'b0;
    return status;
  endfunction

  // copy ring registers for a trial step
  function automatic qnt_ring_model ring_copy(qnt_ring_model source);
    qnt_ring_model copy;
    copy = new();
    copy.errors = source.errors;
    copy.sticky = source.sticky;
    copy.lambda = source.lambda;
    copy.codec = source.codec;
    copy.group_log2 = source.group_log2;
    copy.slice_qp = source.slice_qp;
    copy.chroma_offset = source.chroma_offset;
    copy.bank = source.bank;
    copy.weight_addr = source.weight_addr;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      copy.weight_data[i] = source.weight_data[i];
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 19; i++) begin
      copy.chroma_words[i] = source.chroma_words[i];
    end
    return copy;
  endfunction

  function automatic string packet_text(ring_packet_t packet);
    return $sformatf("v%0d hop %0d b%0d w%0d x%0d e%0d addr %02h data %08h", packet.valid, packet.hop, packet.broadcast, packet.write, packet.executed, packet.error, packet.addr, packet.data);
  endfunction

  function automatic ring_packet_t make_packet(int hop, bit broadcast, bit write, int address, longint data);
    ring_packet_t packet;
    packet.valid = 1'b1;
    packet.hop = hop;
    packet.broadcast = broadcast;
    packet.write = write;
    packet.executed = 1'b0;
    packet.error = 1'b0;
    packet.addr = address;
    packet.data = data & 64'hFFFF_FFFF;
    return packet;
  endfunction

  // count unknown fields of the view
  function automatic int view_choices(int known);
    if (known < 0) begin
      return 2;
    end
    return 1;
  endfunction

  function automatic int view_value(int known, int pick);
    if (known < 0) begin
      return pick;
    end
    return known;
  endfunction

  // judge one packet that left the design against every status the bench cannot rule out
  function automatic void judge_packet(ring_capture_t capture, logic [47:0] actual);
    qnt_ring_model trial;
    qnt_ring_model chosen;
    ring_result_t result;
    ring_result_t chosen_result;
    ring_status_t status;
    logic [47:0] expected;
    logic [47:0] first_expected;
    bit found;
    found = 1'b0;
    first_expected = '0;
    chosen = null;
    /*verilator unroll_disable*/
    for (int busy = 0; busy < view_choices(capture.view.busy); busy++) begin
      /*verilator unroll_disable*/
      for (int in_reset = 0; in_reset < view_choices(capture.view.in_reset); in_reset++) begin
        /*verilator unroll_disable*/
        for (int pending = 0; pending < view_choices(capture.view.pending); pending++) begin
          /*verilator unroll_disable*/
          for (int bank = 0; bank < view_choices(capture.view.bank); bank++) begin
            status.busy = view_value(capture.view.busy, busy);
            status.core_in_reset = view_value(capture.view.in_reset, in_reset);
            status.bank_pending = view_value(capture.view.pending, pending);
            status.core_bank = view_value(capture.view.bank, bank);
            trial = ring_copy(dut_registers);
            result = trial.step(capture.packet, status);
            expected = ring_pack(result.out);
            if (chosen == null) begin
              first_expected = expected;
            end
            if (!found && result.out.valid && expected == actual) begin
              found = 1'b1;
              chosen = trial;
              chosen_result = result;
            end
            if (chosen == null) begin
              chosen = trial;
              chosen_result = result;
            end
          end
        end
      end
    end
    if (!found) begin
      mismatch($sformatf("ring: design returned %s for %s, expected %s (view busy %0d reset %0d pending %0d bank %0d)", packet_text(ring_unpack(1'b1, actual)), packet_text(capture.packet), packet_text(ring_unpack(1'b1, first_expected)), capture.view.busy, capture.view.in_reset, capture.view.pending, capture.view.bank));
    end
    dut_registers = chosen;
    adopt_result(capture.packet, chosen_result, actual);
  endfunction

  // update the bench's knowledge after a packet took effect
  function automatic void adopt_result(ring_packet_t packet, ring_result_t result, logic [47:0] actual);
    ring_packet_t returned;
    ring_view_t earlier;
    returned = ring_unpack(1'b1, actual);
    earlier = view;
    if (result.send_config) begin
      core_model.receive_config(dut_registers.config_word());
      view.busy = 1;
      busy_until = ring_cycle + 1;
    end
    if (result.send_weight) begin
      core_model.write_weight(result.weight_addr, result.weight_data);
      view.busy = 1;
      busy_until = ring_cycle + 1;
    end
    if (result.send_config && packet.addr == 'h09 && result.executed_here && !result.refused) begin
      if (view.bank >= 0) begin
        view.pending = (int'(dut_registers.bank) != view.bank) ? 1 : 0;
      end else begin
        view.pending = -1;
      end
    end
    if (result.executed_here && !packet.write && !packet.broadcast && packet.addr == 'h01 && !returned.error) begin
      // A packet right behind the read may find the crossing already idle.
      if (returned.data[3]) begin
        view.busy = -1;
      end else if (!resend_wait) begin
        view.busy = 0;
      end
      if (rst_n && core_rst_q == 1'b0 && !resend_wait) begin
        view.in_reset = returned.data[2] ? -1 : 0;
      end
      view.pending = int'(returned.data[1]);
      view.bank = int'(returned.data[0]);
    end

    // Pass what this packet changed to the packets taken behind it, because
    // a packet takes effect one ring cycle before it leaves the design.
    /*verilator unroll_disable*/
    for (int i = 0; i < dut_captures.size(); i++) begin
      if (view.busy != earlier.busy) dut_captures[i].view.busy = view.busy;
      if (view.in_reset != earlier.in_reset) dut_captures[i].view.in_reset = view.in_reset;
      if (view.pending != earlier.pending) dut_captures[i].view.pending = view.pending;
      if (view.bank != earlier.bank) dut_captures[i].view.bank = view.bank;
    end
  endfunction

  // check the design's ring ports each ring cycle
  always @(posedge ring_clk) begin : ring_design_check
    ring_capture_t capture;
    ring_cycle++;
    ring_sync <= ring_rst_n;
    ring_rst_q <= ~ring_sync;
    if (view.busy == 1 && ring_cycle > busy_until) begin
      view.busy = -1;
    end

    // compare what the design forwarded once its output registers have left reset
    if (ring_rst_q) begin
      ring_reset_acted = 1'b1;
    end
    if (!ring_reset_acted || ring_rst_q || ring_rst_seen) begin
      dut_captures.delete();
    end else if (ring_out_valid === 1'b1) begin
      if (dut_captures.size() == 0) begin
        mismatch($sformatf("ring: design sent %s with no packet in", packet_text(ring_unpack(1'b1, ring_out_data))));
      end else begin
        capture = dut_captures.pop_front();
        if (ring_check_latency && capture.due != ring_cycle) begin
          mismatch($sformatf("ring: packet left the design %0d ring cycles after it was taken, expected %0d", ring_cycle - capture.due + RING_HOP_CYCLES, RING_HOP_CYCLES));
        end
        judge_packet(capture, ring_out_data);
      end
    end else if (ring_out_valid !== 1'b0 && ring_rst_q == 1'b0) begin
      mismatch("ring: ring_out_valid unknown");
    end
    if (dut_captures.size() > 0 && dut_captures[0].due + 2 < ring_cycle) begin
      mismatch($sformatf("ring: design dropped %s", packet_text(dut_captures[0].packet)));
      void'(dut_captures.pop_front());
    end

    // a copy in ring reset forwards nothing and loses what it held
    if (ring_rst_q) begin
      dut_captures.delete();
      dut_registers.reset();
      view.busy = -1;
      view.pending = -1;
    end

    // note what the design takes at this edge
    if (!ring_rst_q && ring_in_valid) begin
      capture.packet = ring_unpack(1'b1, ring_in_data);
      capture.due = ring_cycle + RING_HOP_CYCLES;
      capture.view = view;
      dut_captures.push_back(capture);
      -> dut_capture_event;
    end
  end

  // check that a copy in reset sends nothing, from its first reset cycle
  always @(posedge ring_clk) begin : ring_reset_check
    ring_rst_seen <= ring_rst_q;
    if (ring_rst_q && ring_out_valid !== 1'b0) begin
      mismatch("ring: ring_out_valid during ring reset");
    end
  end

  // step the modelled copies around the design
  always @(posedge ring_clk) begin : column_model
    ring_result_t result;
    logic valid;
    logic [47:0] data;
    /*verilator unroll_disable*/
    for (int slot = 0; slot < COLUMN; slot++) begin
      if (slot != dut_position) begin
        valid = slot_valid(slot);
        data = slot_data(slot);
        node_out_valid[slot] <= node_valid[slot];
        node_out_data[slot] <= node_data[slot];
        if (ring_rst_q) begin
          copy_models[slot].reset();
          node_valid[slot] <= 1'b0;
          node_data[slot] <= data;
        end else if (valid === 1'b1) begin
          result = copy_models[slot].step(ring_unpack(1'b1, data), idle_status());
          node_valid[slot] <= result.out.valid;
          node_data[slot] <= ring_pack(result.out);
        end else begin
          node_valid[slot] <= 1'b0;
          node_data[slot] <= data;
        end
      end
    end
  end

  // inject packets at the south end and collect them at the north end
  always @(posedge ring_clk) begin : ring_host
    logic out_valid;
    logic [47:0] out_data;
    ring_packet_t packet;
    out_valid = slot_valid(COLUMN);
    out_data = slot_data(COLUMN);
    if (out_valid === 1'b1 && !ring_rst_q) begin
      host_returns.push_back(ring_unpack(1'b1, out_data));
      last_activity = core_cycle;
    end
    if (host_queue.size() > 0 && (ring_sync || host_send_in_reset)) begin
      packet = host_queue.pop_front();
      host_valid <= 1'b1;
      host_data <= ring_pack(packet);
    end else begin
      host_valid <= 1'b0;
      host_data <= {ring_noise.random32(), ring_noise.random32()};
    end
  end

  // send packets and wait for all of them to come back
  task automatic ring_send(ring_packet_t packet);
    host_queue.push_back(packet);
  endtask

  task automatic ring_collect(output ring_packet_t packet);
    int waited;
    waited = 0;
    while (host_returns.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        bench_fail("ring: packet did not come back through the column");
      end
    end
    packet = host_returns.pop_front();
  endtask

  task automatic ring_exchange(ring_packet_t packet, output ring_packet_t returned);
    ring_send(packet);
    ring_collect(returned);
  endtask

  // host commands, served one at a time by a single process
  localparam int HOST_READ = 0;
  localparam int HOST_WRITE = 1;
  localparam int HOST_IDLE = 2;
  localparam int HOST_SET = 3;
  localparam int HOST_WEIGHTS = 4;

  typedef struct {
    int kind;
    int hop;
    int address;
    longint value;
    int expect_refused;
  } host_command_t;

  host_command_t host_commands [$];
  int host_issued = 0;
  int host_completed = 0;
  longint host_value;
  bit host_refused;
  model_weight_bank_t host_bank;

  task automatic host_command(int kind, int hop, int address, longint value, int expect_refused);
    host_command_t command;
    int ticket;
    command.kind = kind;
    command.hop = hop;
    command.address = address;
    command.value = value;
    command.expect_refused = expect_refused;
    host_commands.push_back(command);
    host_issued++;
    ticket = host_issued;
    while (host_completed < ticket) begin
      @(posedge ring_clk);
    end
  endtask

  // read one register of the copy at a hop count
  task automatic serve_read(int hop, int address);
    ring_packet_t returned;
    ring_exchange(make_packet(hop, 1'b0, 1'b0, address, ring_noise.random32()), returned);
    check(returned.executed && !returned.error && returned.hop == 0, $sformatf("ring: read of %02h at hop %0d came back %s", address, hop, packet_text(returned)));
    host_value = returned.data;
  endtask

  // write one register and check the refusal if one is expected
  task automatic serve_write(int hop, int address, longint value, int expect_refused);
    ring_packet_t returned;
    ring_exchange(make_packet(hop, 1'b0, 1'b1, address, value), returned);
    check(returned.executed && returned.hop == 0 && returned.data == (value & 64'hFFFF_FFFF), $sformatf("ring: write of %02h at hop %0d came back %s", address, hop, packet_text(returned)));
    host_refused = returned.error;
    if (expect_refused >= 0) begin
      check(int'(returned.error) == expect_refused, $sformatf("ring: write of %02h = %0h refused %0d, expected %0d", address, value, returned.error, expect_refused));
    end
  endtask

  // poll the status until the crossing is idle and the core out of reset
  task automatic serve_wait_idle();
    int polls;
    polls = 0;
    forever begin
      if (resend_wait && coef_ready === 1'b1) begin
        resend_wait = 1'b0;
      end
      serve_read(dut_position, 'h01);
      if (!resend_wait && host_value[3] == 1'b0 && host_value[2] == 1'b0) begin
        break;
      end
      polls++;
      if (polls > 100) begin
        bench_fail($sformatf("ring: crossing still busy or core in reset, STATUS %02h", host_value));
      end
    end
  endtask

  // load weight words, eight sub-word writes each, pacing on the crossing
  task automatic serve_weights(int first_word, int last_word);
    ring_packet_t returned;
    logic [255:0] word;
    note($sformatf("loading weight words %0d to %0d", first_word, last_word));
    serve_wait_idle();
    /*verilator unroll_disable*/
    for (int address = first_word; address <= last_word; address++) begin
      word = host_bank[address];
      ring_send(make_packet(dut_position, 1'b0, 1'b1, 'h0A, address));
      /*verilator unroll_disable*/
      for (int sub = 0; sub < 8; sub++) begin
        ring_send(make_packet(dut_position, 1'b0, 1'b1, 'h10 + sub, word[32 * sub +: 32]));
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < 9; i++) begin
        ring_collect(returned);
        check(returned.executed && !returned.error, $sformatf("ring: weight word %0d write came back %s", address, packet_text(returned)));
      end
      serve_wait_idle();
    end
  endtask

  // serve host commands
  initial begin : host_server
    host_command_t command;
    forever begin
      while (host_commands.size() == 0) begin
        @(posedge ring_clk);
      end
      command = host_commands.pop_front();
      case (command.kind)
        HOST_READ: serve_read(command.hop, command.address);
        HOST_WRITE: serve_write(command.hop, command.address, command.value, command.expect_refused);
        HOST_IDLE: serve_wait_idle();
        HOST_SET: begin
          serve_wait_idle();
          serve_write(dut_position, command.address, command.value, 0);
          serve_wait_idle();
        end
        default: serve_weights(command.hop, command.address);
      endcase
      host_completed++;
    end
  end

  // register access for the runs
  task automatic ring_read(int hop, int address, output longint data);
    host_command(HOST_READ, hop, address, 0, -1);
    data = host_value;
  endtask

  task automatic dut_read(int address, output longint data);
    host_command(HOST_READ, dut_position, address, 0, -1);
    data = host_value;
  endtask

  task automatic dut_write(int address, longint value, int expect_refused);
    host_command(HOST_WRITE, dut_position, address, value, expect_refused);
  endtask

  task automatic dut_wait_idle();
    host_command(HOST_IDLE, 0, 0, 0, -1);
  endtask

  task automatic dut_set(int address, longint value);
    host_command(HOST_SET, 0, address, value, 0);
  endtask

  task automatic dut_load_weights(model_weight_bank_t bank, int first_word, int last_word);
    host_bank = bank;
    host_command(HOST_WEIGHTS, first_word, last_word, 0, -1);
  endtask
