// Near ties in the candidate decision

  // busy span of an acknowledged write, in ring cycles
  // Loading and raising the request take 3 cycles, each two-flop crossing of the
  // request or acknowledge at most 3 cycles of its own clock, and lowering the
  // request 1, so a lost acknowledge, which waits out the 16-cycle time-out, exceeds it.
  localparam int BUSY_BOUND = 14;
  localparam int BUSY_READS = 20;
  int busy_longest = 0;
  int ties_found = 0;
  int ties_missed = 0;
  int ties_delta = 0;

  // copy the core model for a trial decision
  function automatic qnt_core_model model_clone(qnt_core_model source);
    qnt_core_model copy;
    copy = new();
    copy.received = source.received;
    copy.committed = source.committed;
    copy.active_bank = source.active_bank;
    copy.banks = source.banks;
    copy.qp_map = source.qp_map;
    copy.last_qp = source.last_qp;
    copy.pred = source.pred;
    copy.coded_in_group = source.coded_in_group;
    copy.group_qp = source.group_qp;
    copy.first_after_reset = source.first_after_reset;
    return copy;
  endfunction

  // the model's view of a block before it is sent
  function automatic model_block_t model_view(tb_block block);
    model_block_t received;
    received.count = block.count;
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++) begin
      received.side[c] = candidate_side(block, c < block.count ? c : 0);
      received.coefs[c] = block.coefs[c < block.count ? c : 0];
    end
    return received;
  endfunction

  // decide a block on a copy of the model with a trial lambda
  function automatic model_record_t trial_record(tb_block block, longint lambda);
    qnt_core_model trial;
    trial = model_clone(core_model);
    trial.received.lambda = lambda;
    return trial.process_block(model_view(block));
  endfunction

  // margin between the two cheapest eligible candidates, -1 with fewer than two
  function automatic longint tie_margin(model_record_t record, output int best, output int second);
    best = -1;
    second = -1;
    /*verilator unroll_disable*/
    for (int i = 0; i < record.count; i++) begin
      if (record.cand[i].eligible) begin
        if (best < 0 || record.cand[i].cost < record.cand[best].cost) begin
          second = best;
          best = i;
        end else if (second < 0 || record.cand[i].cost < record.cand[second].cost) begin
          second = i;
        end
      end
    end
    if (second < 0) begin
      return -1;
    end
    return record.cand[second].cost - record.cand[best].cost;
  endfunction

  // find a lambda that puts the two cheapest candidates within two units
  // Costs are linear in lambda, so each pair and each margin from -2 to 2 gives
  // at most one lambda, and a trial decision confirms that no third candidate is
  // cheaper. A block without one has a coefficient moved a little and is tried again.
  function automatic bit find_tie(tb_block block, output longint lambda);
    model_record_t record;
    longint distance;
    longint weight;
    longint value;
    longint margin;
    longint options [$];
    int best;
    int second;
    int pick;
    int attempts;
    bit base;
    lambda = 0;
    base = 1'b1;
    attempts = 0;
    value = 0;
    pick = 0;
    while (attempts < 24) begin
      record = trial_record(block, value);
      if (record.malformed) begin
        return 1'b0;
      end

      // check the lambda just tried
      if (!base) begin
        margin = tie_margin(record, best, second);
        if (margin >= 0 && margin <= 2) begin
          lambda = value;
          return 1'b1;
        end
        options.delete(pick);
      end

      // list the lambdas of the current coefficients
      if (base) begin
        for (int i = 0; i < block.count; i++) begin
          for (int j = i + 1; j < block.count; j++) begin
            if (record.cand[i].eligible && record.cand[j].eligible) begin
              distance = record.cand[i].cost - record.cand[j].cost;
              weight = (record.cand[i].r + record.cand[i].bits) - (record.cand[j].r + record.cand[j].bits);
              for (int t = -2; t <= 2; t++) begin
                if (weight != 0 && (t - distance) % weight == 0 && (t - distance) / weight >= 1 && (t - distance) / weight < (longint'(1) << 28)) begin
                  options.push_back((t - distance) / weight);
                end
              end
            end
          end
        end
      end

      // try the next lambda, or move a coefficient and start again
      if (options.size() > 0) begin
        pick = random_range(0, options.size() - 1);
        value = options[pick];
        base = 1'b0;
      end else begin
        nudge(block);
        attempts++;
        value = 0;
        base = 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // move one coefficient of one candidate by a small step
  function automatic void nudge(tb_block block);
    int n;
    int cand;
    int index;
    int value;
    n = 4 << block.side.size;
    cand = random_range(0, block.count - 1);
    index = random_range(0, n * n - 1);
    value = int'(block.coefs[cand][index]) + random_range(-24, 24);
    block.coefs[cand][index] = shortint'(gen.clamp(value, -32768, 32767));
  endfunction

  // write LAMBDA and read STATUS in the next ring cycles
  // The reads pass the design one a cycle behind the write, so the first one that
  // finds the crossing idle gives the busy span of an acknowledged transfer.
  task automatic tie_lambda(longint lambda);
    ring_packet_t returned;
    int span;
    ring_send(make_packet(dut_position, 1'b0, 1'b1, ADDR_LAMBDA, lambda));
    repeat (BUSY_READS) begin
      ring_send(make_packet(dut_position, 1'b0, 1'b0, ADDR_STATUS, 0));
    end
    ring_collect(returned);
    check(returned.executed && !returned.error, $sformatf("ties: LAMBDA write after an idle STATUS came back %s", packet_text(returned)));
    span = -1;
    /*verilator unroll_disable*/
    for (int i = 1; i <= BUSY_READS; i++) begin
      ring_collect(returned);
      if (!returned.data[3] && span < 0) begin
        span = i;
      end
      if (span >= 0 && returned.data[3]) begin
        mismatch($sformatf("ties: crossing busy again %0d ring cycles after the write, idle since %0d", i, span));
      end
    end
    if (span < 0) begin
      span = BUSY_READS + 1;
    end
    if (span > busy_longest) begin
      busy_longest = span;
    end
    check(span <= BUSY_BOUND, $sformatf("ties: crossing busy for %0d ring cycles after an acknowledged write, bound %0d", span, BUSY_BOUND));
    dut_wait_idle();
  endtask

  // candidate QPs of a tie block against the group state it will meet
  function automatic void tie_qps(tb_block block, int center, int low, int high);
    bit coded_group;
    int n;
    int base;
    qnt_core_model trial;
    coded_group = core_model.coded_in_group && !block.side.qg_first && !block.side.row_first;
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++) begin
      block.qp[c] = gen.clamp(center + random_range(-9, 9), low, high);
      /*verilator unroll_disable*/
      for (int k = 0; k < c; k++) begin
        if (block.qp[k] == block.qp[c]) begin
          block.qp[c] = gen.clamp(block.qp[c] + 13 + c, low, high);
        end
      end
    end
    // Scale the residual with the step for candidates six QPs apart, so that their
    // levels and rates match and lambda only weighs distortion against delta bits.
    if (!coded_group && random_percent(85) && center - 6 >= low && center + 6 <= high) begin
      n = 4 << block.side.size;
      /*verilator unroll_disable*/
      for (int i = 0; i < n * n; i++) begin
        base = gen.clamp(int'(block.coefs[0][i]), -8000, 8000) & ~1;
        block.coefs[0][i] = shortint'(base);
        block.coefs[1][i] = shortint'(2 * base);
        block.coefs[2][i] = shortint'(base / 2);
        block.coefs[3][i] = shortint'(base);
      end
      if (block.count > 3) begin
        block.count = 3;
      end
      trial = model_clone(core_model);
      trial.commit_block(block.side.row_first);
      trial.open_group(block.side);
      block.qp[0] = trial.pred - random_range(7, 12);
      block.qp[1] = block.qp[0] + 6;
      block.qp[2] = block.qp[0] - 6;
      block.qp[3] = gen.clamp(block.qp[0] + random_range(1, 5), low, high);
      /*verilator unroll_disable*/
      for (int c = 0; c < 4; c++) begin
        block.qp[c] = gen.clamp(block.qp[c], low, high);
      end
    end
    if (coded_group) begin
      n = 4 << block.side.size;
      /*verilator unroll_disable*/
      for (int c = 0; c < 4; c++) begin
        block.qp[c] = gen.clamp(core_model.group_qp + random_range(6, 30), low, high);
        /*verilator unroll_disable*/
        for (int i = 0; i < n * n; i++) begin
          block.coefs[c][i] = block.coefs[c][i] >>> (5 + c);
        end
      end
      block.qp[random_range(0, block.count - 1)] = core_model.group_qp;
    end
  endfunction

  // send one block with lambda set for a near tie
  task automatic tie_block(tb_block block, int center, int low, int high);
    longint lambda;
    bit found;
    drain(40000);
    tie_qps(block, center, low, high);
    found = find_tie(block, lambda);
    if (found) begin
      ties_found++;
      if (core_model.coded_in_group && !block.side.qg_first && !block.side.row_first) begin
        ties_delta++;
      end
    end else begin
      ties_missed++;
      lambda = random_range(1, 'h8000);
    end
    tie_lambda(lambda);
    if (verbose) begin
      note($sformatf("block %0d size %0d comp %0d count %0d lambda %0d tie %0d", gen.sent, block.side.size, block.side.comp, block.count, lambda, found));
    end
    gen.send(block);
  endtask

  // blocks of one CU, luma split to a size, chroma at half size
  task automatic tie_cu(int x, int y, int log2, int tb_log2, int center, int low, int high);
    tb_block block;
    int count;
    int blocks;
    int cu_side;
    int bx;
    int by;
    cu_side = (1 << (log2 - 2)) - 1;
    blocks = 1 << (2 * (log2 - tb_log2));
    count = blocks + 2;
    /*verilator unroll_disable*/
    for (int index = 0; index < count; index++) begin
      if (index < blocks) begin
        gen.zorder(index, tb_log2, bx, by);
        block = gen.new_block(tb_log2 - 2, 0, x + bx, y + by, x, y, cu_side, cu_side, index == 0, index == count - 1);
        gen.fill_coefs(block, random_percent(20) ? FILL_SPARSE : FILL_NORMAL);
      end else begin
        block = gen.new_block(log2 - 3, index - blocks + 1, x, y, x, y, cu_side, cu_side, 1'b0, index == count - 1);
        gen.fill_coefs(block, FILL_NORMAL);
      end
      block.count = random_range(2, 4);
      tie_block(block, center, low, high);
    end
  endtask

  // CTU rows of CUs whose candidates nearly tie
  task automatic test_ties();
    int x;
    int y;
    int center;
    int high;
    int cu_log2;
    int tb_log2;
    int sx;
    int sy;
    bit whole;
    gen.noisy = 1'b0;
    gen.inter_percent = 40;
    gap_percent = 0;
    dut_wait_idle();
    /*verilator unroll_disable*/
    for (int row = 0; row < 4; row++) begin
      drain(40000);
      center = random_range(16, 42);
      high = (row % 2 == 1) ? 63 : 51;
      set_row(row % 2, 4, center, random_range(-3, 3), random_range(-3, 3));
      note($sformatf("row %0d: codec %0d group 16 slice QP %0d", row, row % 2, center));
      gen.row_first = 1'b1;
      gen.ctu_first = 1'b1;
      gen.row_above_qp = center + random_range(-4, 4);
      gen.row_above_avail = 1'(random32());
      /*verilator unroll_disable*/
      for (int cu = 0; cu < 16; cu++) begin
        gen.zorder(cu / 4, 5, x, y);

        // a quadrant is one 32x32 CU or four 16x16 CUs
        if (cu % 4 == 0) begin
          whole = random_percent(30);
        end
        if (whole) begin
          sx = 0;
          sy = 0;
          cu_log2 = 5;
          tb_log2 = 5;
        end else begin
          gen.zorder(cu % 4, 4, sx, sy);
          cu_log2 = 4;
          tb_log2 = random_percent(25) ? 2 : random_range(3, 4);
        end
        if (!whole || cu % 4 == 0) begin
          tie_cu(x + sx, y + sy, cu_log2, tb_log2, center, -12, high);
        end
      end
    end
    drain(40000);
    note($sformatf("near ties: %0d found (%0d in a group with a delta), %0d blocks without one; longest crossing busy span %0d ring cycles", ties_found, ties_delta, ties_missed, busy_longest));
    check(ties_found >= 100 && ties_found - ties_delta >= 20, $sformatf("ties: only %0d of %0d blocks got a near tie, %0d of them in a group without a delta", ties_found, ties_found + ties_missed, ties_found - ties_delta));
    check(ties_delta > 0, "ties: no near tie in a group that had coded a delta");
  endtask
