// Record and level stream checks

  // one expected record and its stream
  class tb_expect;
    int index;
    int winner;
    int qp;
    int dqp;
    bit coded;
    bit error;
    int beats;
    shortint levels [];
    longint accept_cycle;
    tb_block block;
  endclass

  tb_expect record_queue [$];
  tb_expect stream_queue [$];
  tb_expect stream_now;
  int stream_beat;
  int records_seen = 0;
  int coded_seen = 0;
  int errors_seen = 0;
  int random_errors_seen = 0;
  int streams_done = 0;
  int lead_most = 0;
  longint record_latency_most = 0;
  longint last_east_cycle = 0;
  longint record_cycles [$];

  // build the model's view of a block and queue its record
  function automatic void score_block(tb_block block);
    model_block_t received;
    model_record_t record;
    tb_expect expect_entry;
    int coefs;
    if (block.skip) begin
      record = core_model.process_skip(candidate_side(block, 0));
    end else begin
      received.count = block.count;
      /*verilator unroll_disable*/
      for (int c = 0; c < 4; c++) begin
        received.side[c] = candidate_side(block, c < block.count ? c : 0);
        received.coefs[c] = block.coefs[c < block.count ? c : 0];
      end
      record = core_model.process_block(received);
    end
    expect_entry = new();
    expect_entry.index = block.index;
    expect_entry.winner = record.winner;
    expect_entry.qp = record.qp;
    expect_entry.dqp = record.dqp;
    expect_entry.coded = record.coded;
    expect_entry.error = record.error;
    expect_entry.beats = record.beats;
    expect_entry.accept_cycle = core_cycle;
    expect_entry.block = block;
    if (block.expect_set) begin
      check_model_case(block, record);
    end
    coefs = record.beats * 8;
    if (coefs > 1024) begin
      coefs = 1024;
    end
    expect_entry.levels = new[coefs];
    /*verilator unroll_disable*/
    for (int i = 0; i < coefs; i++) begin
      expect_entry.levels[i] = shortint'(record.levels[i]);
    end
    record_queue.push_back(expect_entry);
    if (verbose) begin
      note($sformatf("block %0d taken: skip %0d size %0d comp %0d list %0d count %0d qp %0d %0d %0d %0d at (%0d,%0d) cu (%0d,%0d,%0d,%0d) qg %0d last %0d row %0d, expect winner %0d qp %0d dqp %0d coded %0d error %0d", block.index, block.skip, block.side.size, block.side.comp, block.side.list, block.count, block.qp[0], block.qp[1], block.qp[2], block.qp[3], block.side.x, block.side.y, block.side.cu_x, block.side.cu_y, block.side.cu_w, block.side.cu_h, block.side.qg_first, block.side.cu_last, block.side.row_first, record.winner, record.qp, record.dqp, record.coded, record.error));
    end
  endfunction

  // hold the model to the numbers worked out for a directed case
  function automatic void check_model_case(tb_block block, model_record_t record);
    int loser;
    int winner;
    check(record.pred == block.expect_pred && record.winner == block.expect_winner && record.qp == block.expect_qp && record.dqp == block.expect_dqp && record.coded == block.expect_coded && !record.error,
          $sformatf("model: %s gave pred %0d winner %0d qp %0d dqp %0d coded %0d error %0d, expected pred %0d winner %0d qp %0d dqp %0d coded %0d", block.label, record.pred, record.winner, record.qp, record.dqp, record.coded, record.error, block.expect_pred, block.expect_winner, block.expect_qp, block.expect_dqp, block.expect_coded));
    if (block.expect_ineligible >= 0) begin
      loser = block.expect_ineligible;
      winner = record.winner;
      check(!record.cand[loser].eligible && record.cand[loser].coded && record.cand[loser].cost < record.cand[winner].cost,
            $sformatf("model: %s candidate %0d at %0d has eligible %0d cost %0d against the winner's %0d, expected an ineligible and cheaper candidate", block.label, loser, record.cand[loser].qp, record.cand[loser].eligible, record.cand[loser].cost, record.cand[winner].cost));
    end
  endfunction

  // compare a record with the numbers worked out for a directed case
  function automatic void check_design_case(tb_block block);
    if (res_winner !== 2'(block.expect_winner) || res_qp !== 7'(block.expect_qp) || res_dqp !== 7'(block.expect_dqp) || res_coded !== block.expect_coded || res_error !== 1'b0) begin
      mismatch($sformatf("record: %s gave winner %0d qp %0d dqp %0d coded %b error %b, expected winner %0d qp %0d dqp %0d coded %0d", block.label, res_winner, $signed(res_qp), $signed(res_dqp), res_coded, res_error, block.expect_winner, block.expect_qp, block.expect_dqp, block.expect_coded));
    end else begin
      note($sformatf("%s: pred %0d, winner %0d, qp %0d, dqp %0d, coded %0d as expected", block.label, block.expect_pred, block.expect_winner, block.expect_qp, block.expect_dqp, block.expect_coded));
    end
  endfunction

  // compare the level stream, then the record, at one edge
  function automatic void east_sample();
    tb_expect expect_entry;
    shortint level;
    bit first;
    bit last;
    if (lvl_valid === 1'b1) begin
      last_activity = core_cycle;
      last_east_cycle = core_cycle;
      if (stream_now == null) begin
        if (lvl_first !== 1'b1) begin
          mismatch("stream: beat without lvl_first outside a stream");
        end
        if (stream_queue.size() == 0) begin
          mismatch("stream: beat with no coded record before it");
        end else begin
          stream_now = stream_queue.pop_front();
          stream_beat = 0;
        end
      end
      if (stream_now != null) begin
        first = (stream_beat == 0);
        last = (stream_beat == stream_now.beats - 1);
        check(lvl_first === first && lvl_last === last, $sformatf("stream: block %0d beat %0d has first %b last %b", stream_now.index, stream_beat, lvl_first, lvl_last));
        /*verilator unroll_disable*/
        for (int k = 0; k < 8; k++) begin
          level = lvl_data[16 * k +: 16];
          if (level !== stream_now.levels[8 * stream_beat + k]) begin
            mismatch($sformatf("stream: block %0d level %0d is %0d, expected %0d", stream_now.index, 8 * stream_beat + k, level, stream_now.levels[8 * stream_beat + k]));
            break;
          end
        end
        stream_beat++;
        if (stream_beat == stream_now.beats) begin
          stream_now = null;
          streams_done++;
        end
      end
    end else if (lvl_valid !== 1'b0) begin
      mismatch("stream: lvl_valid unknown");
    end else if (stream_now != null) begin
      mismatch($sformatf("stream: block %0d stopped at beat %0d of %0d", stream_now.index, stream_beat, stream_now.beats));
      stream_now = null;
    end

    if (res_valid === 1'b1) begin
      last_activity = core_cycle;
      last_east_cycle = core_cycle;
      records_seen++;
      if (measure_beats) begin
        record_cycles.push_back(core_cycle);
      end
      if (record_queue.size() == 0) begin
        mismatch("record: res_valid with no block outstanding");
      end else begin
        expect_entry = record_queue.pop_front();
        if (verbose) begin
          note($sformatf("record for block %0d", expect_entry.index));
        end
        if (core_cycle - expect_entry.accept_cycle > record_latency_most) begin
          record_latency_most = core_cycle - expect_entry.accept_cycle;
        end
        if (res_winner !== 2'(expect_entry.winner) || res_qp !== 7'(expect_entry.qp) || res_dqp !== 7'(expect_entry.dqp) || res_coded !== expect_entry.coded || res_error !== expect_entry.error) begin
          mismatch($sformatf("record: block %0d gave winner %0d qp %0d dqp %0d coded %b error %b, expected winner %0d qp %0d dqp %0d coded %b error %b", expect_entry.index, res_winner, $signed(res_qp), $signed(res_dqp), res_coded, res_error, expect_entry.winner, expect_entry.qp, expect_entry.dqp, expect_entry.coded, expect_entry.error));
        end
        if (expect_entry.block.expect_set) begin
          check_design_case(expect_entry.block);
        end
        if (expect_entry.error) begin
          errors_seen++;
          if (expect_entry.block.settle) begin
            random_errors_seen++;
          end
        end
        if (res_coded === 1'b1 && res_error === 1'b0) begin
          coded_seen++;
          stream_queue.push_back(expect_entry);
          if (stream_queue.size() > lead_most) begin
            lead_most = stream_queue.size();
          end
          if (stream_queue.size() > 7) begin
            mismatch($sformatf("record: %0d coded records lead their streams", stream_queue.size()));
          end
        end
      end
    end else if (res_valid !== 1'b0) begin
      mismatch("record: res_valid unknown");
    end
  endfunction

  // check that nothing is offered or taken while the core is in reset
  function automatic void reset_sample();
    if (coef_ready !== 1'b0 || res_valid !== 1'b0 || lvl_valid !== 1'b0) begin
      mismatch($sformatf("reset: coef_ready %b res_valid %b lvl_valid %b while the core is in reset", coef_ready, res_valid, lvl_valid));
    end
  endfunction

  // drop everything in flight when the core reset takes effect
  function automatic void enter_reset();
    note($sformatf("core reset takes effect, %0d records and %0d streams dropped", record_queue.size(), stream_queue.size() + (stream_now != null)));
    record_queue.delete();
    stream_queue.delete();
    stream_now = null;
    core_model.reset();
    driver_abort();
    view.in_reset = -1;
    view.busy = -1;
    view.bank = -1;
    view.pending = -1;
  endfunction

  // the ring sends the configuration again once the core leaves reset
  function automatic void leave_reset();
    core_model.receive_config(dut_registers.config_word());
    resend_wait = 1'b1;
    view.in_reset = -1;
    view.busy = -1;
    release_cycle = core_cycle;
    first_take_after_release = -1;
  endfunction

  // step the core side of the bench once a cycle
  always @(posedge clk) begin : core_step
    logic rst_next;
    core_cycle++;
    if (core_reset_seen) begin
      if (core_rst_q) begin
        reset_sample();
      end else begin
        east_sample();
        if (release_cycle == core_cycle - 1 && coef_ready !== 1'b0) begin
          mismatch("reset: coef_ready high in the first cycle after the core reset, before the configuration could cross");
        end
        if (coef_ready !== 1'b0 && coef_ready !== 1'b1) begin
          mismatch("coef_ready unknown");
        end
      end
    end
    if (!core_rst_q) begin
      driver_accept();
    end
    rst_next = ~core_sync;
    core_sync = rst_n;
    if (rst_next && !core_rst_q) begin
      core_reset_seen = 1'b1;
      core_rst_q = 1'b1;
      enter_reset();
    end else if (!rst_next && core_rst_q) begin
      core_rst_q = 1'b0;
      leave_reset();
    end
    driver_present();
  end

  // wait until every block has its record and every stream has ended
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (driver_busy() || record_queue.size() > 0 || stream_queue.size() > 0 || stream_now != null) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        if (drive_block != null) begin
          note($sformatf("driver holds block %0d (skip %0d size %0d comp %0d count %0d) at candidate %0d beat %0d, coef_ready %b", drive_block.index, drive_block.skip, drive_block.side.size, drive_block.side.comp, drive_block.count, drive_cand, drive_beat, coef_ready));
        end
        bench_fail($sformatf("drain: %0d blocks unsent, %0d records and %0d streams outstanding after %0d cycles", gen.queue.size() + (drive_block != null), record_queue.size(), stream_queue.size() + (stream_now != null), limit));
      end
    end
    core_cycles(40);
  endtask
