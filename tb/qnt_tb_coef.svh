// Coefficient driver

  // driver state
  tb_block drive_block;
  int drive_cand;
  int drive_beat;
  int drive_gap;
  int gap_percent = 0;
  int gap_longest = 3;
  int blocks_accepted = 0;
  int candidates_accepted = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  longint release_cycle = -1;
  longint first_take_after_release = -1;
  bit measure_beats = 1'b0;
  longint block_starts [$];
  int settled_blocks = 0;
  int unsettled_blocks = 0;

  // sideband of one candidate with any fault the block carries
  function automatic model_sideband_t candidate_side(tb_block block, int cand);
    model_sideband_t side;
    side = block.side;
    side.cand = cand;
    side.qp = block.qp[cand];
    side.cand_last = (cand == block.count - 1) && !block.no_cand_last;
    side.last_bad = (block.last_fault_cand == cand);
    side.skip = block.skip;
    if (block.cand_fault == cand) begin
      side.cand = block.cand_fault_value;
    end
    if (block.field_fault == cand) begin
      case (block.field_id)
        0: side.comp = (side.comp + 1) % 3;
        1: side.list = ~side.list;
        2: side.x = side.x ^ 1;
        3: side.y = side.y ^ 1;
        4: side.qg_first = ~side.qg_first;
        5: side.cu_last = ~side.cu_last;
        6: side.cu_x = side.cu_x ^ 1;
        7: side.cu_y = side.cu_y ^ 1;
        8: side.cu_w = side.cu_w ^ 1;
        default: side.cu_h = side.cu_h ^ 1;
      endcase
    end
    return side;
  endfunction

  // drive one beat onto the port
  function automatic void present_beat(tb_block block, int cand, int beat);
    model_sideband_t side;
    logic [127:0] data;
    int beats;
    bit last;
    side = candidate_side(block, cand);
    beats = block.skip ? 1 : block.beats();
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      if (block.skip) begin
        data[16 * k +: 16] = 16'(drive_noise.random32());
      end else begin
        data[16 * k +: 16] = block.coefs[cand][8 * beat + k];
      end
    end
    last = (beat == beats - 1);
    if (block.last_fault_cand == cand && block.last_fault_beat == beat) begin
      last = ~last;
    end
    coef_valid <= 1'b1;
    coef_data <= data;
    coef_last <= last;
    if (beat == 0 || !block.noisy) begin
      coef_cand <= 2'(side.cand);
      coef_cand_last <= side.cand_last;
      coef_size <= 2'(side.size);
      coef_comp <= 2'(side.comp);
      coef_list <= side.list;
      coef_qp <= 7'(side.qp);
      coef_x <= 4'(side.x);
      coef_y <= 4'(side.y);
      coef_qg_first <= side.qg_first;
      coef_cu_last <= side.cu_last;
      coef_cu_x <= 4'(side.cu_x);
      coef_cu_y <= 4'(side.cu_y);
      coef_cu_w <= 4'(side.cu_w);
      coef_cu_h <= 4'(side.cu_h);
      coef_ctu_first <= side.ctu_first;
      coef_row_first <= side.row_first;
      coef_above_qp <= 7'(side.above_qp);
      coef_above_avail <= side.above_avail;
      coef_skip <= side.skip && cand == 0;
    end else begin
      coef_cand <= 2'(drive_noise.random32());
      coef_cand_last <= 1'(drive_noise.random32());
      coef_size <= 2'(drive_noise.random32());
      coef_comp <= 2'(drive_noise.random32());
      coef_list <= 1'(drive_noise.random32());
      coef_qp <= 7'(drive_noise.random32());
      coef_x <= 4'(drive_noise.random32());
      coef_y <= 4'(drive_noise.random32());
      coef_qg_first <= 1'(drive_noise.random32());
      coef_cu_last <= 1'(drive_noise.random32());
      coef_cu_x <= 4'(drive_noise.random32());
      coef_cu_y <= 4'(drive_noise.random32());
      coef_cu_w <= 4'(drive_noise.random32());
      coef_cu_h <= 4'(drive_noise.random32());
      coef_ctu_first <= 1'(drive_noise.random32());
      coef_row_first <= 1'(drive_noise.random32());
      coef_above_qp <= 7'(drive_noise.random32());
      coef_above_avail <= 1'(drive_noise.random32());
      coef_skip <= 1'(drive_noise.random32());
    end
  endfunction

  // drive an idle port with noise on everything but valid
  function automatic void present_idle();
    logic [127:0] noise;
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      noise[32 * k +: 32] = drive_noise.random32();
    end
    coef_valid <= 1'b0;
    coef_data <= noise;
    coef_last <= 1'(drive_noise.random32());
    coef_skip <= 1'(drive_noise.random32());
    coef_row_first <= 1'(drive_noise.random32());
    coef_qp <= 7'(drive_noise.random32());
  endfunction

  // take the beat that the design accepted at this edge
  function automatic void driver_accept();
    int beats;
    if (!(coef_valid === 1'b1 && coef_ready === 1'b1)) begin
      return;
    end
    last_activity = core_cycle;
    if (drive_block == null) begin
      mismatch("driver: beat taken with no block");
      return;
    end
    if (first_take_after_release < 0 && release_cycle >= 0) begin
      first_take_after_release = core_cycle;
    end
    if (drive_cand == 0 && drive_beat == 0 && drive_block.side.row_first) begin
      if (view.pending != 0) begin
        view.pending = -1;
        view.bank = -1;
      end
    end
    if (measure_beats && !drive_block.skip) begin
      if (drive_cand == 0 && drive_beat == 0) begin
        block_starts.push_back(core_cycle);
      end
      if (first_beat_cycle < 0) begin
        first_beat_cycle = core_cycle;
      end
      last_beat_cycle = core_cycle;
    end
    beats = drive_block.skip ? 1 : drive_block.beats();
    drive_beat++;
    if (drive_beat == beats) begin
      drive_beat = 0;
      drive_cand++;
      if (!drive_block.skip) begin
        candidates_accepted++;
      end
      if (drive_block.skip || drive_cand == drive_block.count) begin
        blocks_accepted++;
        score_block(drive_block);
        drive_block = null;
        drive_cand = 0;
      end
    end
    if (gap_percent > 0 && drive_noise.random_percent(gap_percent)) begin
      drive_gap = drive_noise.random_range(1, gap_longest);
    end
  endfunction

  // drop a partly sent block when the core resets
  function automatic void driver_abort();
    if (drive_block != null && (drive_cand > 0 || drive_beat > 0)) begin
      note($sformatf("core reset drops block %0d in mid-transfer", drive_block.index));
      drive_block = null;
      drive_cand = 0;
      drive_beat = 0;
    end
  endfunction

  // give a random block the group QP once its group has coded a delta
  // The model has decided every block taken so far when the next one is picked up,
  // so its group state is the one this block meets. Blocks marked keep_error stay
  // as drawn, which leaves a few blocks without an eligible candidate.
  function automatic void settle_block(tb_block block);
    if (!block.settle || block.skip || block.side.qg_first || block.side.row_first || !core_model.coded_in_group) begin
      return;
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < block.count; c++) begin
      if (block.qp[c] == core_model.group_qp) begin
        return;
      end
    end
    if (block.keep_error) begin
      unsettled_blocks++;
      return;
    end
    block.qp[block.settle_cand] = core_model.group_qp;
    settled_blocks++;
  endfunction

  // choose what the port offers in the next cycle
  function automatic void driver_present();
    if (drive_gap > 0) begin
      drive_gap--;
      present_idle();
      return;
    end
    if (drive_block == null && gen.queue.size() > 0) begin
      drive_block = gen.queue.pop_front();
      drive_cand = 0;
      drive_beat = 0;
      settle_block(drive_block);
    end
    if (drive_block == null) begin
      present_idle();
      return;
    end
    present_beat(drive_block, drive_cand, drive_beat);
  endfunction

  function automatic bit driver_busy();
    return drive_block != null || gen.queue.size() > 0;
  endfunction

  initial begin : driver_setup
    drive_block = null;
    drive_cand = 0;
    drive_beat = 0;
    drive_gap = 0;
    coef_valid = 1'b0;
    coef_data = '0;
    coef_cand = '0;
    coef_cand_last = 1'b0;
    coef_last = 1'b0;
    coef_size = '0;
    coef_comp = '0;
    coef_list = 1'b0;
    coef_qp = '0;
    coef_x = '0;
    coef_y = '0;
    coef_qg_first = 1'b0;
    coef_cu_last = 1'b0;
    coef_cu_x = '0;
    coef_cu_y = '0;
    coef_cu_w = '0;
    coef_cu_h = '0;
    coef_ctu_first = 1'b0;
    coef_row_first = 1'b0;
    coef_above_qp = '0;
    coef_above_avail = 1'b0;
    coef_skip = 1'b0;
  end
