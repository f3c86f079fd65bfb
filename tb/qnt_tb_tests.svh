// Runs of the testbench

  localparam int ADDR_ID = 'h00;
  localparam int ADDR_STATUS = 'h01;
  localparam int ADDR_ERRORS = 'h02;
  localparam int ADDR_LAMBDA = 'h04;
  localparam int ADDR_CODEC = 'h05;
  localparam int ADDR_GROUP = 'h06;
  localparam int ADDR_SLICE_QP = 'h07;
  localparam int ADDR_CHROMA_OFFSET = 'h08;
  localparam int ADDR_BANK = 'h09;
  localparam int ADDR_WEIGHT_ADDR = 'h0A;
  localparam int ADDR_WEIGHT_DATA = 'h10;
  localparam int ADDR_CHROMA_TABLE = 'h40;

  // weight banks
  model_weight_bank_t flat_bank;
  initial begin : flat_bank_setup
    flat_bank = model_flat_bank();
  end

  // reset both domains and bring the design up on a loaded weight bank
  task automatic bench_start(model_weight_bank_t bank);
    longint value;
    note($sformatf("reset, seed %0d, core period %0.4f ns", seed, period_ns));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(4);
    #0.7;
    ring_rst_n = 1'b1;
    core_cycles(5);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    dut_wait_idle();

    // check identification and reset values
    dut_read(ADDR_ID, value);
    check(value == 'h514E_5401, $sformatf("ID reads %08h", value));
    dut_read(ADDR_STATUS, value);
    check(value[4:0] == 5'b00000, $sformatf("STATUS after reset reads %02h", value));
    /*verilator unroll_disable*/
    for (int address = ADDR_ERRORS; address <= ADDR_WEIGHT_ADDR; address++) begin
      dut_read(address, value);
    end
    /*verilator unroll_disable*/
    for (int word = 0; word < 19; word++) begin
      dut_read(ADDR_CHROMA_TABLE + word, value);
    end

    // load the inactive bank and select it for the first row
    dut_load_weights(bank, 0, 62);
    dut_set(ADDR_BANK, 1);
  endtask

  // write the row settings that differ from the design's
  task automatic set_row(int codec, int group_log2, int slice_qp, int cb_offset, int cr_offset);
    longint offsets;
    if (int'(dut_registers.codec) != codec) begin
      dut_set(ADDR_CODEC, codec);
    end
    if (dut_registers.group_log2 != group_log2) begin
      dut_set(ADDR_GROUP, group_log2);
    end
    dut_set(ADDR_SLICE_QP, slice_qp & 'h7F);
    offsets = (cb_offset & 'h1F) | ((cr_offset & 'h1F) << 8);
    dut_set(ADDR_CHROMA_OFFSET, offsets);
    gen.group_log2 = group_log2;
  endtask

  task automatic set_chroma_table(bit mapped);
    longint word;
    int entry;
    /*verilator unroll_disable*/
    for (int i = 0; i < 19; i++) begin
      word = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        entry = mapped ? gen.chroma_map(4 * i + k - 12) : 4 * i + k - 12;
        word = word | (longint'(entry & 'h7F) << (8 * k));
      end
      dut_set(ADDR_CHROMA_TABLE + i, word);
    end
  endtask

  // wait until the driver has sent everything queued
  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (driver_busy()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail("driver: blocks not taken in time");
      end
    end
  endtask

  // pulse the core reset for a number of core cycles
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // wait for the core to leave reset in the bench's copy of its synchronizer
  task automatic wait_core_out_of_reset();
    while (core_rst_q || !rst_n) begin
      @(posedge clk);
    end
  endtask

  // sustained 32x32 blocks of four candidates
  task automatic test_workload();
    real per_candidate;
    int blocks;
    int x;
    int y;
    dut_set(ADDR_LAMBDA, 'h1800);
    blocks = 16;
    gen.qp_center = 30;
    gen.qp_spread = 3;
    gen.noisy = 1'b0;
    gap_percent = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < blocks; i++) begin
      gen.ctu_first = (i % 4 == 0);
      gen.row_first = (i == 0);
      gen.row_above_avail = 1'b0;
      gen.zorder(i % 4, 5, x, y);
      gen.group_qp = gen.clamp(gen.qp_center + random_range(-2, 2), -12, 51);
      gen.send(gen.craft_block(3, 0, x, y, x, y, 5, 1'b1, 1'b1, (i % 5 == 4) ? FILL_SPARSE : FILL_NORMAL, 4, gen.group_qp, gen.group_qp + 2, gen.group_qp - 2, gen.group_qp + 4));
    end
    note($sformatf("sending %0d blocks of four 32x32 candidates", blocks));
    measure_beats = 1'b1;
    wait_sent(blocks * 4 * 128 * 4);
    drain(4000);
    measure_beats = 1'b0;
    per_candidate = real'(last_beat_cycle - first_beat_cycle + 1) / real'(candidates_accepted);
    $display("FIGURE cycles_per_candidate %0.2f", per_candidate);
    $display("FIGURE cycles %0d", last_east_cycle - first_beat_cycle + 1);
    note($sformatf("%0d candidates in %0d cycles, %0d coded records", candidates_accepted, last_beat_cycle - first_beat_cycle + 1, coded_seen));
    check(per_candidate <= 128.0, $sformatf("workload: %0.2f cycles per candidate, more than 128", per_candidate));
  endtask

  // random rows with gaps, noise and every size
  task automatic test_mixed();
    int group_log2;
    int slice_qp;
    int cb_offset;
    int cr_offset;
    int above_qp;
    gap_percent = 15;
    gap_longest = 4;
    gen.noisy = 1'b1;
    /*verilator unroll_disable*/
    for (int row = 0; row < 4; row++) begin
      drain(20000);
      dut_set(ADDR_LAMBDA, random_range(0, 'h8000));

      // draw the row settings one at a time, because argument order is left to the simulator
      group_log2 = random_range(3, 6);
      slice_qp = random_range(18, 40);
      cb_offset = random_range(-4, 4);
      cr_offset = random_range(-4, 4);
      set_row(row % 2, group_log2, slice_qp, cb_offset, cr_offset);
      gen.min_cu_log2 = (row % 2 == 1) ? 2 : 3;
      gen.qp_center = dut_registers.slice_qp;
      if (gen.qp_center > 63) begin
        gen.qp_center = gen.qp_center - 128;
      end
      gen.skip_percent = 10;
      gen.tb_split_percent = 25;
      note($sformatf("row %0d: codec %0d group %0d", row, row % 2, gen.group_log2));
      above_qp = random_range(20, 40);
      gen.emit_row(2, above_qp, 1'(random32()));
    end
    drain(40000);
  endtask

  // most coded records that a case file expects ahead of their streams, -1 for none
  int expect_lead = -1;

  // read a fill name
  function automatic bit case_fill(tb_case_line line, int column, output int fill);
    string names [5] = '{"zero", "sparse", "normal", "big", "extreme"};
    fill = FILL_ZERO;
    if (column < line.words.size()) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 5; i++) begin
        if (line.words[column] == names[i]) begin
          fill = FILL_ZERO + i;
          return 1'b1;
        end
      end
    end
    case_fail(line, $sformatf("column %0d is not a fill name", column + 1));
    return 1'b0;
  endfunction

  // read a column that may be - for a default
  function automatic bit case_int_or(tb_case_line line, int column, longint blank, output longint value);
    value = blank;
    if (column < line.words.size() && line.words[column] == "-") begin
      return 1'b1;
    end
    return case_int(line, column, value);
  endfunction

  // queue a case with the outcome worked out for it
  function automatic bit case_entry(tb_case_line line);
    tb_block block;
    longint values [$];
    longint expected [$];
    longint second_qp;
    longint second_level;
    longint ineligible;
    if (line.words.size() < 21) begin
      case_fail(line, $sformatf("%0d columns, a case has 20 and a label", line.words.size()));
      return 1'b0;
    end
    if (!case_ints(line, 1, 10, values) || !case_int_or(line, 11, 0, second_qp) || !case_int_or(line, 12, -1, second_level)
        || !case_separator(line, 13) || !case_ints(line, 14, 5, expected) || !case_int_or(line, 19, -1, ineligible)) begin
      return 1'b0;
    end
    block = case_block(int'(values[0]), int'(values[1]), int'(values[2]), int'(values[3]), int'(values[4]), int'(values[5]), values[6] != 0, values[7] != 0,
                       int'(values[8]), int'(values[9]), int'(second_qp), int'(second_level));
    block.expect_ineligible = int'(ineligible);
    send_case(block, line.rest(20), int'(expected[0]), int'(expected[1]), int'(expected[2]), int'(expected[3]), expected[4] != 0);
    return 1'b1;
  endfunction

  // queue a skipped CU with the outcome worked out for it
  function automatic bit skip_entry(tb_case_line line);
    longint values [$];
    longint expected [$];
    if (line.words.size() < 13) begin
      case_fail(line, $sformatf("%0d columns, a skip has 12 and a label", line.words.size()));
      return 1'b0;
    end
    if (!case_ints(line, 1, 5, values) || !case_separator(line, 6) || !case_ints(line, 7, 5, expected)) begin
      return 1'b0;
    end
    send_case(gen.new_skip(int'(values[0]), int'(values[1]), int'(values[2]), int'(values[3]), values[4] != 0), line.rest(12),
              int'(expected[0]), int'(expected[1]), int'(expected[2]), int'(expected[3]), expected[4] != 0);
    return 1'b1;
  endfunction

  // queue a block of drawn content
  function automatic bit block_entry(tb_case_line line);
    longint values [$];
    longint qps [$];
    int fill;
    if (!case_columns(line, 16) || !case_ints(line, 1, 9, values) || !case_fill(line, 10, fill) || !case_ints(line, 11, 5, qps)) begin
      return 1'b0;
    end
    gen.send(gen.craft_block(int'(values[0]), int'(values[1]), int'(values[2]), int'(values[3]), int'(values[4]), int'(values[5]), int'(values[6]),
                             values[7] != 0, values[8] != 0, fill, int'(qps[0]), int'(qps[1]), int'(qps[2]), int'(qps[3]), int'(qps[4])));
    return 1'b1;
  endfunction

  // queue a CU of one luma block of drawn content
  function automatic bit cu_entry(tb_case_line line);
    longint values [$];
    longint qps [$];
    int fill;
    if (!case_columns(line, 11) || !case_ints(line, 1, 4, values) || !case_fill(line, 5, fill) || !case_ints(line, 6, 5, qps)) begin
      return 1'b0;
    end
    gen.craft_cu(int'(values[0]), int'(values[1]), int'(values[2]), values[3] != 0, fill, int'(qps[0]), int'(qps[1]), int'(qps[2]), int'(qps[3]), int'(qps[4]));
    return 1'b1;
  endfunction

  // play a directed sequence of blocks from a case file
  task automatic play_cases(string name);
    tb_case_line lines [$];
    tb_case_line line;
    longint values [$];
    longint value;
    bit good;
    int cases;
    case_load(name, lines);
    cases = 0;
    /*verilator unroll_disable*/
    foreach (lines[i]) begin
      if (run_over) begin
        return;
      end
      line = lines[i];
      case (line.words[0])
        "note": begin
          good = 1'b1;
          note(line.rest(1));
        end
        "lambda": begin
          good = case_columns(line, 2) && case_int(line, 1, value);
          if (good) begin
            dut_set(ADDR_LAMBDA, value);
          end
        end
        "row": begin
          good = case_columns(line, 6) && case_ints(line, 1, 5, values);
          if (good) begin
            set_row(int'(values[0]), int'(values[1]), int'(values[2]), int'(values[3]), int'(values[4]));
          end
        end
        "chroma_table": begin
          good = case_columns(line, 2) && case_int(line, 1, value);
          if (good) begin
            set_chroma_table(value != 0);
          end
        end
        "start": begin
          good = case_columns(line, 1);
          gen.row_first = 1'b1;
          gen.ctu_first = 1'b1;
        end
        "above": begin
          good = case_columns(line, 3) && case_int_or(line, 1, gen.row_above_qp, value);
          if (good) begin
            gen.row_above_qp = int'(value);
            good = case_int(line, 2, value);
            gen.row_above_avail = value != 0;
          end
        end
        "case": begin
          good = case_entry(line);
          cases++;
        end
        "skip": begin
          good = skip_entry(line);
          cases++;
        end
        "block": good = block_entry(line);
        "cu": good = cu_entry(line);
        "wait": begin
          good = case_columns(line, 1);
          if (good) begin
            wait_sent(200000);
          end
        end
        "drain": begin
          good = case_columns(line, 1);
          if (good) begin
            drain(40000);
          end
        end
        "reset": begin
          good = case_columns(line, 2) && case_int(line, 1, value);
          if (good) begin
            dut_wait_idle();
            core_reset_pulse(int'(value));
            wait_core_out_of_reset();
          end
        end
        "lead": begin
          good = case_columns(line, 2) && case_int(line, 1, value);
          expect_lead = int'(value);
        end
        default: begin
          case_fail(line, $sformatf("unknown command %s", line.words[0]));
          good = 1'b0;
        end
      endcase
      if (!good) begin
        return;
      end
    end
    if (cases > 0) begin
      note($sformatf("%0d cases of %s queued with their outcomes", cases, name));
    end
  endtask

  // one intra block of a directed case, each candidate with one level magnitude
  function automatic tb_block case_block(int size, int x, int y, int cu_x, int cu_y, int cu_log2, bit qg_first, bit cu_last, int q0, int value0, int q1 = 0, int value1 = -1);
    tb_block block;
    block = gen.craft_block(size, 0, x, y, cu_x, cu_y, cu_log2, qg_first, cu_last, FILL_ZERO, (value1 < 0) ? 1 : 2, q0, q1, 0, 0);
    block.side.list = 1'b0;
    gen.fill_level(block, 0, value0);
    if (value1 >= 0) begin
      gen.fill_level(block, 1, value1);
    end
    return block;
  endfunction

  // queue a directed block with the outcome worked out for it
  function automatic void send_case(tb_block block, string label, int pred, int winner, int qp, int dqp, bit coded);
    block.label = label;
    block.expect_set = 1'b1;
    block.expect_pred = pred;
    block.expect_winner = winner;
    block.expect_qp = qp;
    block.expect_dqp = dqp;
    block.expect_coded = coded;
    gen.send(block);
  endfunction

  // QP prediction and group cases with their outcomes worked out by hand
  task automatic qp_directed();
    int unsigned state;
    play_cases("qp_groups.txt");

    // restore the generator after the row-start case, so that the random rows after it do not depend on it
    state = gen.state;
    play_cases("qp_row_start.txt");
    gen.state = state;
    drain(40000);
  endtask

  // negative QPs as map neighbours, and CUs sent out of quadtree order
  // In the second CTU the CU at x + 2 is decided before the group at x, so the
  // left neighbour of that group sits in a column that the CU at x + 2 must not write.
  task automatic qp_map_cases();
    tb_case_line lines [$];
    longint order [$];
    longint column [$];
    int x;
    int y;
    int q;
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 3; pass++) begin
      wait_sent(200000);
      note($sformatf("negative QPs in the map, codec %0d group %0d", pass % 2, (pass == 2) ? 16 : 8));
      set_row(pass % 2, (pass == 2) ? 4 : 3, -8, 0, 0);
      gen.row_first = 1'b1;
      gen.ctu_first = 1'b1;
      gen.row_above_avail = 1'b0;
      /*verilator unroll_disable*/
      for (int i = 0; i < ((pass == 2) ? 16 : 64); i++) begin
        gen.zorder(i, (pass == 2) ? 4 : 3, x, y);
        q = random_range(-12, -2);
        gen.craft_cu((pass == 2) ? 4 : 3, x, y, 1'b1, FILL_BIG, random_range(1, 2), q, q - random_range(-6, 6) - 7, 0, 0);
      end
    end
    wait_sent(200000);
    note("HEVC group 8, CUs to the right decided before the group at their left");
    case_load("qp_map_order.txt", lines);
    /*verilator unroll_disable*/
    foreach (lines[i]) begin
      if (run_over || !case_columns(lines[i], 1) || !case_ints(lines[i], 0, 1, column)) begin
        return;
      end
      order.push_back(column[0]);
    end
    set_row(0, 3, 30, 0, 0);
    gen.row_first = 1'b1;
    gen.ctu_first = 1'b1;
    /*verilator unroll_disable*/
    for (int row = 0; row < 16; row += 2) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < order.size(); k++) begin
        q = 22 + 3 * k + random_range(0, 2) + (row % 4);
        gen.craft_cu(3, int'(order[k]), row, 1'b1, FILL_BIG, 1, q, 0, 0, 0);
      end
    end
  endtask

  // QP tracking cases
  task automatic test_qp();
    int x;
    int y;
    gen.noisy = 1'b0;
    gen.chroma = 1'b0;
    gen.skip_percent = 0;
    gap_percent = 5;
    qp_directed();
    dut_set(ADDR_LAMBDA, 'h0C00);

    // a 32x32 CU split into four 16x16 blocks at group 16
    note("group 16: split CU, uncoded blocks around coded ones, skipped CUs");
    set_row(0, 4, 30, 0, 0);
    gen.row_first = 1'b1;
    gen.ctu_first = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      gen.zorder(i, 4, x, y);
      gen.send(gen.craft_block(2, 0, x, y, 0, 0, 5, i == 0, i == 3, (i == 0) ? FILL_BIG : FILL_NORMAL, 2, 34, 30, 0, 0));
    end

    // four 8x8 CUs in a group: uncoded, coded at +4, uncoded, coded
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      gen.zorder(i, 3, x, y);
      gen.craft_cu(3, 8 + x, y, i == 0, (i % 2 == 1) ? FILL_BIG : FILL_ZERO, 2, 34, 30, 0, 0);
    end

    // groups coded at 30 and 40, a skipped group, then a coded one
    gen.craft_cu(4, 12, 0, 1'b1, FILL_BIG, 1, 40, 0, 0, 0);
    gen.send(gen.new_skip(8, 4, 3, 3, 1'b1));
    gen.craft_cu(4, 12, 4, 1'b1, FILL_NORMAL, 3, 38, 35, 40, 0);

    // sixteen 4x4 blocks in one group
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      gen.zorder(i, 2, x, y);
      gen.send(gen.craft_block(0, 0, x, 8 + y, 0, 8, 4, i == 0, i == 15, (i % 3 == 0) ? FILL_BIG : FILL_NORMAL, 1 + i % 4, 28 + i % 5, 31, 26, 33));
    end
    gen.group_qp = 30;
    gen.emit_tree(4, 8, 4);
    gen.emit_tree(0, 12, 4);
    gen.emit_tree(4, 12, 4);
    gen.emit_tree(8, 8, 5);

    // every group size with 4x4 blocks at each group boundary
    /*verilator unroll_disable*/
    for (int group = 3; group <= 6; group++) begin
      wait_sent(200000);
      note($sformatf("group %0d: 4x4 blocks at every boundary, chroma offsets", 1 << group));
      set_row(0, group, 26 + group, group - 5, 4 - group);
      gen.group_log2 = group;
      gen.chroma = 1'b1;
      gen.min_cu_log2 = 3;
      gen.tb_split_percent = 60;
      gen.skip_percent = 15;
      gen.qp_center = 26 + group;
      gen.qp_spread = 6;
      gen.emit_row(1, 0, 1'b0);
    end

    // range ends of both codecs, then random rows
    play_cases("qp_range_ends.txt");
    set_row(1, 5, 20, 2, -2);
    gen.chroma = 1'b1;
    gen.min_cu_log2 = 2;
    gen.qp_center = 20;
    gen.qp_spread = 8;
    gen.emit_row(1, 17, 1'b1);
    wait_sent(200000);
    set_row(1, 3, 44, 0, 0);
    gen.qp_center = 44;
    gen.emit_row(1, 50, 1'b0);
    gen.chroma = 1'b0;
    qp_map_cases();
    drain(60000);
  endtask

  // one intra or inter block at the CTU origin
  function automatic tb_block shape_block(int size, int comp, bit list, bit row_start);
    tb_block block;
    gen.row_first = row_start;
    gen.ctu_first = row_start;
    block = gen.craft_block(size, comp, 0, 0, 0, 0, 6, row_start, 1'b1, FILL_NORMAL, 2, 27, 31, 0, 0);
    block.side.list = list;
    return block;
  endfunction

  // write new lists into the inactive bank, select it at a row start and send one shape
  task automatic bank_turn(int last_word, int size, int comp, bit list, int blocks);
    longint value;
    int spare;
    dut_wait_idle();
    dut_read(ADDR_STATUS, value);
    check(value[1] == 1'b0, $sformatf("bank: STATUS %02h before a new list, expected no change pending", value));
    spare = 1 - int'(value[0]);
    dut_load_weights(gen.random_bank(), 0, last_word);
    dut_set(ADDR_BANK, spare);
    note($sformatf("new list in bank %0d, selected at a row start, %0d blocks of size %0d comp %0d list %0d", spare, blocks, size, comp, list));
    /*verilator unroll_disable*/
    for (int i = 0; i < blocks; i++) begin
      gen.send(shape_block(size, comp, list, i == 0));
    end
    wait_sent(200000);
    drain(20000);
    dut_wait_idle();
    dut_read(ADDR_STATUS, value);
    check(value[1:0] == 2'(spare), $sformatf("bank: STATUS %02h after the row start, expected bank %0d settled", value, spare));
  endtask

  // weight bank swaps under traffic
  task automatic test_bank();
    model_weight_bank_t second;
    tb_block target;
    longint value;
    tb_case_line shapes [$];
    longint values [$];
    dut_set(ADDR_LAMBDA, 'h2000);
    set_row(0, 5, 30, 2, -1);
    gen.noisy = 1'b0;
    gen.chroma = 1'b0;
    gen.skip_percent = 0;

    // every size, component and list on a non-flat bank
    note("non-flat lists over every size");
    gen.row_first = 1'b1;
    gen.ctu_first = 1'b1;
    /*verilator unroll_disable*/
    for (int size = 0; size < 4; size++) begin
      /*verilator unroll_disable*/
      for (int comp = 0; comp < 3; comp++) begin
        /*verilator unroll_disable*/
        for (int list = 0; list < 2; list++) begin
          target = gen.craft_block(size, comp, 0, 0, 0, 0, 6, 1'b1, 1'b1, FILL_NORMAL, (size == 3) ? 1 : 2, 24 + comp, 30, 0, 0);
          target.side.list = list;
          gen.send(target);
        end
      end
    end

    // load the other bank while blocks run
    // Each block opens a group of its own, so that no candidate is made ineligible by
    // an earlier delta and every block's levels are compared.
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++) begin
      gen.send(gen.craft_block(3, 0, 0, 0, 0, 0, 6, 1'b1, 1'b1, FILL_NORMAL, 2, 28, 32, 0, 0));
    end
    second = gen.random_bank();
    dut_load_weights(second, 0, 62);
    wait_sent(200000);

    // swap in mid-candidate
    note("bank swap in mid-candidate");
    target = gen.craft_block(3, 0, 0, 0, 0, 0, 6, 1'b1, 1'b1, FILL_NORMAL, 4, 28, 30, 32, 34);
    gen.send(target);
    gen.send(gen.craft_block(3, 1, 0, 0, 0, 0, 6, 1'b1, 1'b1, FILL_NORMAL, 4, 28, 30, 32, 34));
    gen.row_first = 1'b1;
    gen.send(gen.craft_block(3, 0, 0, 0, 0, 0, 6, 1'b1, 1'b1, FILL_NORMAL, 2, 28, 32, 0, 0));
    gen.send(gen.craft_block(2, 2, 0, 0, 0, 0, 6, 1'b1, 1'b1, FILL_NORMAL, 2, 28, 32, 0, 0));
    while (!(drive_block == target && drive_cand == 1 && drive_beat >= 40)) begin
      @(posedge clk);
    end
    dut_write(ADDR_BANK, 0, 0);
    dut_wait_idle();
    dut_read(ADDR_STATUS, value);
    check(value[1] == 1'b1 && value[0] == 1'b1, $sformatf("bank: STATUS %02h after BANK write, expected pending on bank 1", value));
    dut_write(ADDR_WEIGHT_DATA, 'h1234_5678, 1);
    dut_read(ADDR_ERRORS, value);
    check(value == 1, $sformatf("bank: ERRORS reads %0d after a refused write", value));
    dut_read(ADDR_STATUS, value);
    check(value[4] == 1'b1, "bank: sticky error not set by a refused write");
    dut_write(ADDR_ERRORS, 0, 0);
    dut_read(ADDR_STATUS, value);
    check(value[4] == 1'b0, "bank: sticky error not cleared by an ERRORS write");
    wait_sent(200000);
    drain(20000);
    dut_wait_idle();
    dut_read(ADDR_STATUS, value);
    check(value[1:0] == 2'b00, $sformatf("bank: STATUS %02h after the row start, expected bank 0 settled", value));

    // swap on the last beat of a block
    note("bank swap on the last beat");
    dut_load_weights(gen.random_bank(), 0, 62);
    target = gen.craft_block(2, 0, 0, 0, 0, 0, 6, 1'b1, 1'b1, FILL_NORMAL, 3, 27, 30, 33, 0);
    gen.send(target);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      gen.send(gen.craft_block(2, i % 3, 0, 0, 0, 0, 6, 1'b1, 1'b1, FILL_NORMAL, 4, 28, 30, 32, 34));
    end
    gen.row_first = 1'b1;
    gen.send(gen.craft_block(3, 0, 0, 0, 0, 0, 6, 1'b1, 1'b1, FILL_NORMAL, 2, 28, 32, 0, 0));
    gen.send(gen.craft_block(1, 0, 0, 0, 0, 0, 6, 1'b1, 1'b1, FILL_NORMAL, 2, 28, 32, 0, 0));
    while (!(drive_block == target && drive_cand == 2 && drive_beat == 31)) begin
      @(posedge clk);
    end
    dut_write(ADDR_BANK, 1, 0);
    wait_sent(200000);
    drain(20000);
    dut_wait_idle();
    dut_read(ADDR_STATUS, value);
    check(value[1:0] == 2'b01, $sformatf("bank: STATUS %02h after the row start, expected bank 1 settled", value));

    // swap with the input idle
    note("bank swap with the input idle");
    dut_load_weights(gen.random_bank(), 0, 62);
    dut_set(ADDR_BANK, 0);
    gen.send(gen.craft_block(1, 0, 0, 0, 0, 0, 6, 1'b1, 1'b1, FILL_NORMAL, 2, 28, 32, 0, 0));
    gen.row_first = 1'b1;
    /*verilator unroll_disable*/
    for (int size = 0; size < 4; size++) begin
      gen.send(gen.craft_block(size, size % 3, 0, 0, 0, 0, 6, size == 0, 1'b1, FILL_NORMAL, 2, 29, 31, 0, 0));
    end
    drain(20000);

    // each bank serves a matrix, is written again while the other serves, and returns
    note("one matrix from each bank in turn, each bank rewritten before it returns");
    /*verilator unroll_disable*/
    for (int turn = 0; turn < 4; turn++) begin
      bank_turn(29, 1, 0, 1'b0, 3);
    end

    // the other bank serves only another shape before the first returns
    note("a bank rewritten while the other served another shape");
    bank_turn(29, 0, 0, 1'b0, 2);
    bank_turn(62, 1, 0, 1'b0, 2);

    // shapes that differ from the previous block and return
    note("shapes that change and return on one bank");
    case_load("bank_shapes.txt", shapes);
    /*verilator unroll_disable*/
    foreach (shapes[i]) begin
      if (run_over || !case_columns(shapes[i], 3) || !case_ints(shapes[i], 0, 3, values)) begin
        return;
      end
      gen.send(shape_block(int'(values[0]), int'(values[1]), values[2] != 0, 1'b0));
    end
    drain(20000);
  endtask

  // read the packet columns of a ring case, hop dut meaning the design's position
  function automatic bit ring_case_packet(tb_case_line line, output ring_packet_t packet);
    longint values [$];
    longint hop;
    packet = make_packet(0, 1'b0, 1'b0, 0, 0);
    if (line.words.size() < 8) begin
      case_fail(line, $sformatf("%0d columns, a packet needs 7 after the command", line.words.size()));
      return 1'b0;
    end
    if (line.words[1] == "dut") begin
      hop = dut_position;
    end else if (!case_int(line, 1, hop)) begin
      return 1'b0;
    end
    if (!case_ints(line, 2, 6, values)) begin
      return 1'b0;
    end
    packet = make_packet(int'(hop), values[0] != 0, values[1] != 0, int'(values[4]), values[5]);
    packet.executed = values[2] != 0;
    packet.error = values[3] != 0;
    return 1'b1;
  endfunction

  // compare one returned field with a case column: - any, !VALUE any but VALUE, else VALUE
  function automatic bit ring_case_field(tb_case_line line, int column, longint actual, output bit agrees);
    tb_case_line copy;
    longint value;
    string word;
    agrees = 1'b1;
    if (column >= line.words.size()) begin
      case_fail(line, $sformatf("column %0d is missing", column + 1));
      return 1'b0;
    end
    word = line.words[column];
    if (word == "-") begin
      return 1'b1;
    end
    if (word.getc(0) == "!") begin
      copy = new();
      copy.file = line.file;
      copy.number = line.number;
      copy.words.push_back(word.substr(1, word.len() - 1));
      if (!case_int(copy, 0, value)) begin
        return 1'b0;
      end
      agrees = actual != value;
      return 1'b1;
    end
    if (!case_int(line, column, value)) begin
      return 1'b0;
    end
    agrees = actual == value;
    return 1'b1;
  endfunction

  // send one packet of a ring case and check what returns to the host
  task automatic ring_case(tb_case_line line, output bit good);
    ring_packet_t packet;
    ring_packet_t returned;
    bit executed;
    bit error;
    bit hop;
    bit data;
    good = 1'b0;
    if (line.words[0] != "exchange") begin
      case_fail(line, $sformatf("unknown command %s", line.words[0]));
      return;
    end
    if (line.words.size() < 14 || !ring_case_packet(line, packet) || !case_separator(line, 8)) begin
      if (!run_over) begin
        case_fail(line, $sformatf("%0d columns, an exchange has 13 and a label", line.words.size()));
      end
      return;
    end
    ring_exchange(packet, returned);
    if (!ring_case_field(line, 9, returned.executed, executed) || !ring_case_field(line, 10, returned.error, error)
        || !ring_case_field(line, 11, returned.hop, hop) || !ring_case_field(line, 12, returned.data, data)) begin
      return;
    end
    check(executed && error && hop && data, $sformatf("ring: %s came back %s", line.rest(13), packet_text(returned)));
    good = 1'b1;
  endtask

  // ring addressing, broadcasts, refusals and back-to-back packets
  task automatic test_ring();
    tb_case_line lines [$];
    tb_case_line exchanges [$];
    ring_packet_t returned;
    longint value;
    longint values [$];
    int positions [$];
    int slice_qps [$];
    bit good;

    // positions and the packets sent at each
    case_load("ring_column.txt", lines);
    /*verilator unroll_disable*/
    foreach (lines[i]) begin
      if (lines[i].words[0] == "position") begin
        if (!case_columns(lines[i], 3) || !case_ints(lines[i], 1, 2, values)) begin
          return;
        end
        positions.push_back(int'(values[0]));
        slice_qps.push_back(int'(values[1]));
      end else begin
        exchanges.push_back(lines[i]);
      end
    end
    if (run_over || positions.size() == 0) begin
      bench_fail("ring: ring_column.txt gives no position");
      return;
    end

    /*verilator unroll_disable*/
    for (int p = 0; p < positions.size(); p++) begin
      dut_wait_idle();
      core_cycles(2);
      dut_position = positions[p];
      note($sformatf("design at position %0d of the column", dut_position));
      dut_wait_idle();

      // unicast writes to every copy, back to back
      /*verilator unroll_disable*/
      for (int hop = 0; hop < COLUMN; hop++) begin
        ring_send(make_packet(hop, 1'b0, 1'b1, ADDR_LAMBDA, 'h1000 + 'h111 * hop + p));
      end
      /*verilator unroll_disable*/
      for (int hop = 0; hop < COLUMN; hop++) begin
        ring_collect(returned);
        check(returned.executed && !returned.error && returned.hop == 0, $sformatf("ring: write at hop %0d came back %s", hop, packet_text(returned)));
      end
      dut_wait_idle();

      // reads of every copy, back to back
      /*verilator unroll_disable*/
      for (int hop = 0; hop < COLUMN; hop++) begin
        ring_send(make_packet(hop, 1'b0, 1'b0, ADDR_LAMBDA, 0));
      end
      /*verilator unroll_disable*/
      for (int hop = 0; hop < COLUMN; hop++) begin
        ring_collect(returned);
        check(returned.executed && !returned.error && returned.data == 'h1000 + 'h111 * hop + p, $sformatf("ring: read at hop %0d came back %s", hop, packet_text(returned)));
      end

      // broadcast write, read back from every copy
      ring_exchange(make_packet(0, 1'b1, 1'b1, ADDR_SLICE_QP, slice_qps[p]), returned);
      check(returned.executed && !returned.error, $sformatf("ring: broadcast write came back %s", packet_text(returned)));
      dut_wait_idle();
      /*verilator unroll_disable*/
      for (int hop = 0; hop < COLUMN; hop++) begin
        ring_read(hop, ADDR_SLICE_QP, value);
        check(value[6:0] == slice_qps[p], $sformatf("ring: SLICE_QP at hop %0d reads %0d after broadcast", hop, value));
      end

      // hop counts past the column and the refused broadcast read
      /*verilator unroll_disable*/
      foreach (exchanges[i]) begin
        ring_case(exchanges[i], good);
        if (!good) begin
          return;
        end
      end
    end

    // reads of one copy, back to back
    note("back-to-back reads of the design");
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      ring_send(make_packet(dut_position, 1'b0, 1'b0, (i < 7) ? i : ADDR_CHROMA_TABLE + 18, 0));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      ring_collect(returned);
      check(returned.executed && !returned.error, $sformatf("ring: back-to-back read %0d came back %s", i, packet_text(returned)));
    end

    // a write that finds the crossing busy
    note("busy and error returns");
    dut_write(ADDR_ERRORS, 0, 0);
    dut_wait_idle();
    ring_send(make_packet(dut_position, 1'b0, 1'b1, ADDR_LAMBDA, 'h3300));
    ring_send(make_packet(dut_position, 1'b0, 1'b1, ADDR_LAMBDA, 'h4400));
    ring_collect(returned);
    check(!returned.error, $sformatf("ring: first of two writes came back %s", packet_text(returned)));
    ring_collect(returned);
    check(returned.executed && returned.error, $sformatf("ring: write into a busy crossing came back %s", packet_text(returned)));
    dut_read(ADDR_LAMBDA, value);
    check(value == 'h3300, $sformatf("ring: LAMBDA reads %0h after a refused write", value));
    dut_read(ADDR_ERRORS, value);
    check(value == 1, $sformatf("ring: ERRORS reads %0d after one refusal", value));

    // undefined addresses
    dut_wait_idle();
    dut_write('h03, 'h1, 1);
    dut_write('h3F, 'h1, 1);
    dut_read('h03, value);
    check(value == 0, "ring: undefined address 03 reads nonzero");
    dut_read('h7F, value);
    check(value == 0, "ring: undefined address 7F reads nonzero");
    dut_read(ADDR_ERRORS, value);
    check(value == 3, $sformatf("ring: ERRORS reads %0d after three refusals", value));

    // broadcast table load without pacing, then paced
    note("chroma table broadcast back to back, then paced");
    dut_wait_idle();
    /*verilator unroll_disable*/
    for (int i = 0; i < 19; i++) begin
      ring_send(make_packet(0, 1'b1, 1'b1, ADDR_CHROMA_TABLE + i, 'h0101_0101 * i));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 19; i++) begin
      ring_collect(returned);
      check(returned.executed, $sformatf("ring: broadcast table write %0d came back %s", i, packet_text(returned)));
      if (i == 1) begin
        check(returned.error, "ring: second back-to-back broadcast write not refused");
      end
    end
    dut_write(ADDR_ERRORS, 0, -1);
    dut_wait_idle();
    dut_write(ADDR_ERRORS, 0, 0);
    set_chroma_table(1'b1);
    /*verilator unroll_disable*/
    for (int i = 0; i < 19; i++) begin
      dut_read(ADDR_CHROMA_TABLE + i, value);
    end

    // blocks on the configuration written through the ring
    note("blocks on the ring configuration");
    set_row(1, 4, 33, 3, -3);
    gen.chroma = 1'b1;
    gen.qp_center = 33;
    gen.min_cu_log2 = 3;
    gen.emit_row(1, 30, 1'b1);
    drain(40000);
  endtask

  // core reset alone, in traffic and at each phase of the crossing
  task automatic test_core_reset();
    longint value;
    longint lambda;
    tb_case_line pulses [$];
    tb_case_line weight_pulses [$];
    longint values [$];
    ring_packet_t returned;
    dut_set(ADDR_LAMBDA, 'h3000);
    set_row(1, 4, 20, 2, -3);
    gen.qp_center = 20;
    gen.min_cu_log2 = 2;
    gap_percent = 10;

    // reset in mid-stream with a block half sent
    note("core reset in mid-traffic");
    gen.emit_row(2, 22, 1'b1);
    while (!(stream_now != null && stream_now.beats >= 8 && drive_block != null && drive_beat > 0)) begin
      @(posedge clk);
    end
    while (gen.queue.size() > 2) begin
      void'(gen.queue.pop_back());
    end
    fork
      core_reset_pulse(6);
      begin
        @(negedge rst_n);
        @(posedge rst_n);
        ring_send(make_packet(dut_position, 1'b0, 1'b0, ADDR_STATUS, 0));
      end
    join
    ring_collect(returned);
    wait_core_out_of_reset();
    gen.emit_row(1, 25, 1'b1);
    drain(40000);
    check(first_take_after_release >= 0, "core reset: no beat taken after the reset");
    note($sformatf("first beat after reset taken %0d cycles after release", first_take_after_release - release_cycle));

    // reset pulses at each phase of a configuration transfer
    note("core reset pulses across the crossing handshake");
    case_load("core_reset_pulses.txt", pulses);
    /*verilator unroll_disable*/
    foreach (pulses[i]) begin
      if (run_over || (pulses[i].words[0] != "crossing" && pulses[i].words[0] != "weight")) begin
        if (!run_over) begin
          case_fail(pulses[i], $sformatf("unknown pulse %s", pulses[i].words[0]));
        end
        return;
      end
      if (!case_columns(pulses[i], 4) || !case_ints(pulses[i], 1, 3, values)) begin
        return;
      end
      if (pulses[i].words[0] == "weight") begin
        weight_pulses.push_back(pulses[i]);
        continue;
      end
      dut_wait_idle();
      lambda = values[2];
      ring_send(make_packet(dut_position, 1'b0, 1'b1, ADDR_LAMBDA, lambda));
      @(dut_capture_event);
      core_cycles(int'(values[1]));
      core_reset_pulse(int'(values[0]));
      ring_collect(returned);
      check(returned.executed && !returned.error, $sformatf("core reset: write before the pulse came back %s", packet_text(returned)));
      wait_core_out_of_reset();
      dut_wait_idle();
      dut_read(ADDR_LAMBDA, value);
      check(value == lambda, $sformatf("core reset: LAMBDA reads %0h after a %0d-cycle pulse at %0d, expected %0h", value, values[0], values[1], lambda));
      dut_read(ADDR_ID, value);
      check(value == 'h514E_5401, "core reset: ID read failed after a pulse");
    end

    // a write while the core is held in reset is refused
    note("write with the core held in reset");
    fork
      core_reset_pulse(300);
      begin
        core_cycles(120);
        view.in_reset = 1;
        dut_write(ADDR_CODEC, 0, 1);
      end
    join
    wait_core_out_of_reset();
    dut_wait_idle();
    dut_write(ADDR_ERRORS, 0, 0);

    // blocks on the configuration taken again
    note("blocks after the pulses");
    gen.qp_center = 20;
    gap_percent = 0;
    gen.emit_row(1, 21, 1'b0);
    drain(40000);
    weight_word_resets(weight_pulses);
    short_resets_in_traffic();
    row_start_after_reset();
  endtask

  // a weight word in flight at a short core reset must not reach the serving bank
  // The core must wait for the request to fall, and a word taken after the reset
  // would land in bank 1, which serves once the next row starts.
  task automatic weight_word_resets(tb_case_line pulses [$]);
    longint values [$];
    longint value;
    ring_packet_t returned;
    note("core reset pulses while a weight word for bank 0 crosses, bank 1 serving");
    if (pulses.size() == 0) begin
      bench_fail("core reset: core_reset_pulses.txt gives no weight pulse");
      return;
    end
    /*verilator unroll_disable*/
    foreach (pulses[p]) begin
      // the columns were checked when the file was read
      void'(case_ints(pulses[p], 1, 3, values));
      dut_wait_idle();
      dut_read(ADDR_STATUS, value);
      check(value[1:0] == 2'b01, $sformatf("core reset: STATUS %02h before a weight word, expected bank 1 serving", value));
      ring_send(make_packet(dut_position, 1'b0, 1'b1, ADDR_WEIGHT_ADDR, 0));
      /*verilator unroll_disable*/
      for (int sub = 0; sub < 7; sub++) begin
        ring_send(make_packet(dut_position, 1'b0, 1'b1, ADDR_WEIGHT_DATA + sub, 'hFFFF_FFFF));
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        ring_collect(returned);
        check(returned.executed && !returned.error, $sformatf("core reset: weight sub-word %0d came back %s", i, packet_text(returned)));
      end
      ring_send(make_packet(dut_position, 1'b0, 1'b1, ADDR_WEIGHT_DATA + 7, 'hFFFF_FFFF));
      @(dut_capture_event);
      core_cycles(int'(values[1]));
      core_reset_pulse(int'(values[0]));
      ring_collect(returned);
      wait_core_out_of_reset();
      dut_wait_idle();

      // a 4x4 intra luma block reads word 0 of the serving bank
      gen.row_first = 1'b1;
      gen.ctu_first = 1'b1;
      gen.send(gen.craft_block(0, 0, 0, 0, 0, 0, 2, 1'b1, 1'b1, FILL_NORMAL, 1, int'(values[2]), 0, 0, 0));
      gen.queue[gen.queue.size() - 1].side.list = 1'b0;
      drain(40000);
    end
  endtask

  // short core resets while candidates are in the lanes, then traffic again
  task automatic short_resets_in_traffic();
    note("short core resets with candidates in the lanes");
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      dut_wait_idle();
      gen.row_first = 1'b1;
      gen.ctu_first = 1'b1;
      gen.send(gen.craft_block(3, 0, 0, 0, 0, 0, 5, 1'b1, 1'b1, FILL_NORMAL, 2, 20, 24, 0, 0));
      gen.send(gen.craft_block(1 + i % 2, 0, 8, 0, 8, 0, 5, 1'b1, 1'b1, FILL_NORMAL, 3, 22, 26, 18, 0));
      while (!(drive_block != null && drive_block.index == gen.sent - 1 && drive_beat >= 1 + i)) begin
        @(posedge clk);
      end
      core_cycles(i % 4);
      core_reset_pulse(2 + i % 2);
      wait_core_out_of_reset();
      gen.queue.delete();
      gen.row_first = 1'b1;
      gen.ctu_first = 1'b1;
      gen.send(gen.craft_block(1, 0, 0, 0, 0, 0, 3, 1'b1, 1'b1, FILL_NORMAL, 2, 21, 25, 0, 0));
      gen.send(gen.craft_block(0, 0, 2, 0, 2, 0, 2, 1'b1, 1'b1, FILL_NORMAL, 2, 23, 19, 0, 0));
      drain(40000);
    end
  endtask

  // a row-start CU after a short core reset, opening its group again in its second block
  task automatic row_start_after_reset();
    play_cases("qp_reset_row_start.txt");
  endtask

  // ring reset alone in traffic
  task automatic test_ring_reset();
    tb_case_line lines [$];
    ring_packet_t offered [$];
    longint value;
    ring_packet_t returned;
    dut_set(ADDR_LAMBDA, 'h2400);
    set_row(0, 4, 28, -2, 2);
    gen.qp_center = 28;
    gap_percent = 5;

    // reset the column while the core runs
    note("ring reset in mid-traffic");
    gen.emit_row(1, 0, 1'b0);
    gen.emit_row(1, 0, 1'b0);
    while (records_seen < 4) begin
      @(posedge clk);
    end
    @(posedge ring_clk);
    #0.9;
    ring_rst_n = 1'b0;
    ring_cycles(5);
    ring_send(make_packet(dut_position, 1'b0, 1'b0, ADDR_ID, 0));
    #0.9;
    ring_rst_n = 1'b1;
    ring_collect(returned);
    check(returned.executed && !returned.error && returned.data == 'h514E_5401, $sformatf("ring reset: first read after the reset came back %s", packet_text(returned)));
    dut_read(ADDR_LAMBDA, value);
    check(value == 'h100, $sformatf("ring reset: LAMBDA reads %0h, expected the reset value", value));
    wait_sent(200000);
    drain(40000);

    // reset the ring while packets pass the design
    note("ring reset with packets in flight through the design");
    dut_wait_idle();
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++) begin
      ring_send(make_packet(dut_position, 1'b0, 1'b0, (i % 2 == 0) ? ADDR_ID : ADDR_LAMBDA, 0));
    end
    ring_cycles(5 + dut_position);
    #0.9;
    ring_rst_n = 1'b0;
    ring_cycles(4);
    #0.9;
    ring_rst_n = 1'b1;
    ring_cycles(3 * COLUMN + 12);
    check(host_queue.size() == 0, "ring reset: packets stayed in the host queue");
    host_returns.delete();
    ring_read(dut_position, ADDR_LAMBDA, value);
    check(value == 'h100, $sformatf("ring reset: LAMBDA reads %0h after a reset in flight", value));

    // offer packets to a copy held in ring reset
    note("packets into a copy in ring reset");
    case_load("ring_in_reset.txt", lines);
    /*verilator unroll_disable*/
    foreach (lines[i]) begin
      if (run_over || lines[i].words[0] != "offer" || !case_columns(lines[i], 8) || !ring_case_packet(lines[i], returned)) begin
        if (!run_over) begin
          case_fail(lines[i], $sformatf("expected offer and 7 columns"));
        end
        return;
      end
      offered.push_back(returned);
    end
    dut_position = 0;
    dut_wait_idle();
    #0.9;
    ring_rst_n = 1'b0;
    ring_cycles(3);
    host_send_in_reset = 1'b1;
    /*verilator unroll_disable*/
    foreach (offered[i]) begin
      ring_send(offered[i]);
    end
    ring_cycles(8);
    host_send_in_reset = 1'b0;
    check(host_queue.size() == 0, "ring reset: packets were not offered during the reset");
    #0.9;
    ring_rst_n = 1'b1;
    ring_cycles(2 * COLUMN + 8);
    check(host_returns.size() == 0, $sformatf("ring reset: %0d packets came back through a copy in reset", host_returns.size()));
    ring_read(0, ADDR_LAMBDA, value);
    check(value == 'h100, $sformatf("ring reset: LAMBDA reads %0h after a write offered in reset", value));
    ring_read(0, ADDR_SLICE_QP, value);
    check(value == 32, $sformatf("ring reset: SLICE_QP reads %0d after a broadcast offered in reset", value));

    // configure again and run on the new settings
    note("configuration after the ring reset");
    dut_set(ADDR_BANK, 1);
    set_row(1, 3, 35, 0, 0);
    gen.qp_center = 35;
    gen.emit_row(1, 33, 1'b1);
    drain(40000);
  endtask

  // spoil a block as one line of the malformed transfers says
  function automatic bit malformed_entry(tb_case_line line, tb_block block, int x);
    longint values [$];
    case (line.words[0])
      "last": begin
        if (!case_columns(line, 3) || !case_ints(line, 1, 2, values)) begin
          return 1'b0;
        end
        block.last_fault_cand = int'(values[0]);
        block.last_fault_beat = int'(values[1]);
      end
      "cand_number": begin
        if (!case_columns(line, 4) || !case_ints(line, 1, 3, values)) begin
          return 1'b0;
        end
        block.count = int'(values[0]);
        block.cand_fault = int'(values[1]);
        block.cand_fault_value = int'(values[2]);
      end
      "comp": begin
        if (!case_columns(line, 2) || !case_ints(line, 1, 1, values)) begin
          return 1'b0;
        end
        block.side.comp = int'(values[0]);
      end
      "x_step": begin
        if (!case_columns(line, 2) || !case_ints(line, 1, 1, values)) begin
          return 1'b0;
        end
        block.side.x = (x + int'(values[0])) % 16;
      end
      "no_cand_last": begin
        if (!case_columns(line, 2) || !case_ints(line, 1, 1, values)) begin
          return 1'b0;
        end
        block.count = int'(values[0]);
        block.no_cand_last = 1'b1;
      end
      "field": begin
        if (!case_columns(line, 3) || !case_ints(line, 1, 2, values)) begin
          return 1'b0;
        end
        block.field_fault = int'(values[0]);
        block.field_id = int'(values[1]);
      end
      default: begin
        case_fail(line, $sformatf("unknown fault %s", line.words[0]));
        return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  // malformed transfers and extreme coefficients
  task automatic test_malformed();
    tb_case_line faults [$];
    tb_case_line packets [$];
    bit good;
    tb_block block;
    int x;
    int y;
    int slot;
    set_row(0, 3, 30, 0, 0);
    gen.noisy = 1'b0;
    gap_percent = 0;

    // first block after reset without a row start
    note("first block without a row start");
    gen.send(gen.craft_block(1, 0, 0, 0, 0, 0, 3, 1'b1, 1'b1, FILL_NORMAL, 2, 30, 32, 0, 0));
    gen.row_first = 1'b1;
    gen.ctu_first = 1'b1;
    gen.craft_cu(3, 0, 0, 1'b1, FILL_NORMAL, 2, 30, 32, 0, 0);

    // each malformed case, followed by a good block
    note("malformed transfers");
    case_load("malformed_transfers.txt", faults);
    slot = 1;
    /*verilator unroll_disable*/
    foreach (faults[i]) begin
      if (run_over) begin
        return;
      end
      gen.zorder(slot, 3, x, y);
      slot++;
      block = gen.craft_block(1, 0, x, y, x, y, 3, 1'b1, 1'b1, FILL_NORMAL, 2, 30, 31, 29, 33);
      if (!malformed_entry(faults[i], block, x)) begin
        return;
      end
      gen.send(block);
      gen.zorder(slot, 3, x, y);
      slot++;
      gen.craft_cu(3, x, y, 1'b1, FILL_NORMAL, 2, 30, 34, 0, 0);
    end

    // malformed ring packets: executed, errored or past the column
    note("malformed ring packets");
    case_load("ring_malformed.txt", packets);
    /*verilator unroll_disable*/
    foreach (packets[i]) begin
      ring_case(packets[i], good);
      if (!good) begin
        return;
      end
    end

    // extreme coefficients at both ends of the QP range
    wait_sent(200000);
    note("extreme coefficients at QP -12");
    set_row(0, 3, -12, 0, 0);
    gen.row_first = 1'b1;
    gen.ctu_first = 1'b1;
    /*verilator unroll_disable*/
    for (int size = 0; size < 4; size++) begin
      gen.zorder(size, 5, x, y);
      gen.send(gen.craft_block(size, 0, x, y, x, y, 5, 1'b1, 1'b1, FILL_EXTREME, 2, -12, -11, 0, 0));
    end
    wait_sent(200000);
    note("extreme coefficients at QP 63");
    set_row(1, 3, 63, 0, 0);
    gen.row_first = 1'b1;
    gen.ctu_first = 1'b1;
    /*verilator unroll_disable*/
    for (int size = 0; size < 4; size++) begin
      gen.zorder(size, 5, x, y);
      gen.send(gen.craft_block(size, size % 3, x, y, x, y, 5, 1'b1, 1'b1, FILL_EXTREME, 2, 63, 62, 0, 0));
    end
    drain(40000);
  endtask

  // runs of equal small blocks
  // The first two blocks fill both candidate-buffer sets without waiting, so the
  // steady rate is taken from the third block on. The sets alternate, so the span
  // covers whole pairs of blocks.
  task automatic small_run(string name, int size, int count, bit alternate, int blocks);
    int x;
    int y;
    int beats;
    int bound;
    int fetch;
    int per_ctu;
    int first;
    longint longest;
    longint whole;
    real per_block;
    real per_record;
    drain(40000);
    block_starts.delete();
    record_cycles.delete();

    // queue the blocks, a new CTU when one is full
    per_ctu = 1 << (2 * (4 - size));
    gen.row_first = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < blocks; i++) begin
      if (i % per_ctu == 0) begin
        gen.ctu_first = 1'b1;
      end
      gen.zorder(i % per_ctu, size + 2, x, y);
      gen.send(gen.craft_block(size, alternate ? i % 2 : 0, x, y, x, y, size + 2, i % per_ctu == 0, 1'b1, FILL_NORMAL, count, 30, 32, 28, 34));
    end
    measure_beats = 1'b1;
    wait_sent(200000);
    drain(40000);
    measure_beats = 1'b0;
    if (block_starts.size() != blocks || record_cycles.size() != blocks) begin
      bench_fail($sformatf("smallblocks: %s saw %0d block starts and %0d records for %0d blocks", name, block_starts.size(), record_cycles.size(), blocks));
    end

    // apply the rate rule, with the fetch in every block when the matrix alternates
    beats = (4 << size) * (4 << size) / 8;
    bound = count * beats;
    if (4 + count * beats / 2 > bound) begin
      bound = 4 + count * beats / 2;
    end
    if ((count * (count * beats + 26) + 7) / 8 > bound) begin
      bound = (count * (count * beats + 26) + 7) / 8;
    end
    fetch = (size == 0) ? 6 : 9;
    if (alternate) begin
      bound = bound + fetch;
    end

    // measure the steady rate at the input and at the records
    first = 2;
    if ((blocks - 1 - first) % 2 != 0) begin
      first++;
    end
    longest = 0;
    /*verilator unroll_disable*/
    for (int i = first + 1; i < blocks; i++) begin
      if (block_starts[i] - block_starts[i - 1] > longest) begin
        longest = block_starts[i] - block_starts[i - 1];
      end
    end
    if (verbose) begin
      /*verilator unroll_disable*/
      for (int i = 1; i < blocks; i++) begin
        note($sformatf("%s block %0d: input %0d after the previous, record %0d after the previous", name, i, block_starts[i] - block_starts[i - 1], record_cycles[i] - record_cycles[i - 1]));
      end
    end
    per_block = real'(block_starts[blocks - 1] - block_starts[first]) / real'(blocks - 1 - first);
    per_record = real'(record_cycles[blocks - 1] - record_cycles[first]) / real'(blocks - 1 - first);
    whole = block_starts[blocks - 1] - block_starts[0];
    $display("FIGURE %s_cycles_per_block %0.2f", name, per_block);
    note($sformatf("%s: %0d blocks, %0.2f cycles a block at the input and %0.2f at the records, longest %0d, rule %0d", name, blocks, per_block, per_record, longest, bound));
    check(per_block <= real'(bound), $sformatf("smallblocks: %s took %0.2f cycles a block at the input, the rule allows %0d", name, per_block, bound));
    check(per_record <= real'(bound), $sformatf("smallblocks: %s took %0.2f cycles a block at the records, the rule allows %0d", name, per_record, bound));
    check(whole <= longint'(blocks - 1) * bound + fetch, $sformatf("smallblocks: %s took %0d cycles from the first block to the last, the rule with one fetch allows %0d", name, whole, (blocks - 1) * bound + fetch));
  endtask

  task automatic test_smallblocks();
    tb_case_line lines [$];
    longint values [$];
    int lead_before;
    set_row(0, 6, 30, 0, 0);
    gen.inter_percent = 0;
    gen.noisy = 1'b0;
    gap_percent = 0;

    // each run of equal blocks in turn
    case_load("smallblocks_runs.txt", lines);
    /*verilator unroll_disable*/
    foreach (lines[i]) begin
      if (run_over || !case_columns(lines[i], 5) || !case_ints(lines[i], 1, 4, values)) begin
        return;
      end
      small_run(lines[i].words[0], int'(values[0]), int'(values[1]), values[2] != 0, int'(values[3]));
    end

    // records ahead of their streams, each block with levels of its own
    lead_before = lead_most;
    lead_most = 0;
    expect_lead = -1;
    play_cases("pairing.txt");
    drain(40000);
    note($sformatf("most coded records ahead of their streams: %0d", lead_most));
    if (expect_lead < 0) begin
      bench_fail("smallblocks: the pairing cases give no expected lead");
    end
    check(lead_most == expect_lead, $sformatf("smallblocks: %0d coded records led their streams in the pairing sequence, expected %0d", lead_most, expect_lead));
    if (lead_before > lead_most) begin
      lead_most = lead_before;
    end
  endtask

  // Start each test in a process of its own once the design is up, because
  // sign-off's simulator compiles a process into one C++ function, and the
  // function that held every test took about eight minutes to compile.
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  // bring the design up, start the selected test and judge the run
  initial begin : run
    #0.01;
    note("start");
    if (test_name == "mixed" || test_name == "bank" || test_name == "core_reset" || test_name == "ring_reset" || test_name == "ties") begin
      bench_start(gen.random_bank());
    end else begin
      bench_start(flat_bank);
    end
    case (test_name)
      "workload", "mixed", "qp", "bank", "ring", "core_reset", "ring_reset", "malformed", "smallblocks", "ties": test_started = 1'b1;
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    wait (test_finished);
    drain(40000);
    note($sformatf("%0d blocks, %0d records (%0d coded, %0d errors), %0d streams, most records leading %0d", blocks_accepted, records_seen, coded_seen, errors_seen, streams_done, lead_most));
    note($sformatf("error records: %0d of %0d, %0d of them random blocks; %0d random blocks given their group QP, %0d left without it", errors_seen, records_seen, random_errors_seen, settled_blocks, unsettled_blocks));
    check(records_seen > 0, "no records seen");
    if (mismatches == 0 && !run_over) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      bench_fail("mismatches");
    end
  end

  initial begin : workload_test
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : mixed_test
    wait (test_started);
    if (test_name == "mixed") begin
      test_mixed();
      test_finished = 1'b1;
    end
  end

  initial begin : qp_test
    wait (test_started);
    if (test_name == "qp") begin
      test_qp();
      test_finished = 1'b1;
    end
  end

  initial begin : bank_test
    wait (test_started);
    if (test_name == "bank") begin
      test_bank();
      test_finished = 1'b1;
    end
  end

  initial begin : ring_test
    wait (test_started);
    if (test_name == "ring") begin
      test_ring();
      test_finished = 1'b1;
    end
  end

  initial begin : core_reset_test
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : ring_reset_test
    wait (test_started);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : malformed_test
    wait (test_started);
    if (test_name == "malformed") begin
      test_malformed();
      test_finished = 1'b1;
    end
  end

  initial begin : smallblocks_test
    wait (test_started);
    if (test_name == "smallblocks") begin
      test_smallblocks();
      test_finished = 1'b1;
    end
  end

  initial begin : ties_test
    wait (test_started);
    if (test_name == "ties") begin
      test_ties();
      test_finished = 1'b1;
    end
  end
