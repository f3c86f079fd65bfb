// Blocks and their generator

  // one block as the bench sends it
  class tb_block;
    int index;
    bit skip;
    int count;
    model_sideband_t side;
    int qp [4];
    model_coefs_t coefs [4];
    int last_fault_cand;
    int last_fault_beat;
    int cand_fault;
    int cand_fault_value;
    int field_fault;
    int field_id;
    bit no_cand_last;
    bit noisy;

    // group QP kept by the driver once the group has coded a delta
    bit settle;
    int settle_cand;
    bit keep_error;

    // explicit outcome of a directed case
    string label;
    bit expect_set;
    int expect_pred;
    int expect_winner;
    int expect_qp;
    int expect_dqp;
    bit expect_coded;
    int expect_ineligible;

    function new();
      index = 0;
      skip = 1'b0;
      count = 1;
      last_fault_cand = -1;
      last_fault_beat = -1;
      cand_fault = -1;
      cand_fault_value = 0;
      field_fault = -1;
      field_id = 0;
      no_cand_last = 1'b0;
      noisy = 1'b0;
      settle = 1'b0;
      settle_cand = 0;
      keep_error = 1'b0;
      label = "";
      expect_set = 1'b0;
      expect_ineligible = -1;
      /*verilator unroll_disable*/
      for (int c = 0; c < 4; c++) begin
        qp[c] = 32;
      end
    endfunction

    function int beats();
      int n;
      n = 4 << side.size;
      return n * n / 8;
    endfunction
  endclass

  // coefficient content of a block
  localparam int FILL_ZERO = 0;
  localparam int FILL_SPARSE = 1;
  localparam int FILL_NORMAL = 2;
  localparam int FILL_BIG = 3;
  localparam int FILL_EXTREME = 4;

  // transform block inside a CU
  typedef struct {
    int x;
    int y;
    int log2;
    int comp;
  } tb_place_t;

  // random blocks, CTU rows and weight banks
  class tb_generator;
    int unsigned state;
    int sent;
    tb_block queue [$];

    function new();
      state = 32'h6A09_E667;
      sent = 0;
    endfunction

    // random numbers
    function void seed(int unsigned value);
      state = value * 32'h9E37_79B9 + 32'h6A09_E667;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned random32();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int random_range(int low, int high);
      int unsigned span;
      span = unsigned'(high - low + 1);
      return low + int'(random32() % span);
    endfunction

    function bit random_percent(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // queue a block for the driver
    function void send(tb_block block);
      block.index = sent;
      sent++;
      queue.push_back(block);
    endfunction

    // generator settings
    int group_log2 = 3;
    int min_cu_log2 = 3;
    int split_percent = 55;
    int tb_split_percent = 20;
    int tb_min_log2 = 2;
    int skip_percent = 10;
    bit chroma = 1'b1;
    int cand_min = 1;
    int cand_max = 4;
    int qp_center = 32;
    int qp_spread = 4;
    int qp_low = -12;
    int qp_high = 63;
    int zero_percent = 15;
    int sparse_percent = 20;
    int big_percent = 10;
    int extreme_percent = 0;
    int inter_percent = 30;
    bit noisy = 1'b0;
    int keep_error_percent = 20;

    // row state
    bit ctu_first = 1'b0;
    bit row_first = 1'b0;
    int row_above_qp = 0;
    bit row_above_avail = 1'b0;
    int group_qp = 32;
    int group_set [4] = '{32, 33, 31, 34};
    tb_place_t places [$];

    function int clamp(int value, int low, int high);
      if (value < low) begin
        return low;
      end
      if (value > high) begin
        return high;
      end
      return value;
    endfunction

    // fill every candidate with the same residual
    function void fill_coefs(tb_block block, int mode);
      int n;
      int amplitude;
      int frequency;
      int value;
      n = 4 << block.side.size;
      amplitude = random_range(100, 1500) << (3 - block.side.size);
      if (mode == FILL_BIG) begin
        amplitude = random_range(8000, 32767);
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < n * n; i++) begin
        frequency = (i % n) + (i / n);
        case (mode)
          FILL_ZERO: value = 0;
          FILL_SPARSE: value = (frequency < 2 && random_percent(40)) ? random_range(-3, 3) * (8 >> block.side.size) : 0;
          FILL_EXTREME: begin
            case (random_range(0, 6))
              0: value = -32768;
              1: value = 32767;
              2: value = -32767;
              3: value = 1;
              4: value = -1;
              5: value = 0;
              default: value = random_range(-32768, 32767);
            endcase
          end
          default: begin
            if (random_percent(clamp(25 + 4 * frequency, 0, 90))) begin
              value = 0;
            end else begin
              value = random_range(-amplitude, amplitude) / (1 + frequency / 2);
            end
          end
        endcase
        block.coefs[0][i] = shortint'(clamp(value, -32768, 32767));
      end
      /*verilator unroll_disable*/
      for (int i = n * n; i < 1024; i++) begin
        block.coefs[0][i] = 0;
      end
      /*verilator unroll_disable*/
      for (int c = 1; c < 4; c++) begin
        block.coefs[c] = block.coefs[0];
      end
    endfunction

    // fill a candidate with one magnitude of alternating sign, zero for an uncoded one
    function void fill_level(tb_block block, int cand, int value);
      int n;
      n = 4 << block.side.size;
      /*verilator unroll_disable*/
      for (int i = 0; i < 1024; i++) begin
        block.coefs[cand][i] = (i < n * n) ? shortint'((i % 2 == 0) ? value : -value) : 16'sd0;
      end
    endfunction

    function int pick_fill();
      int roll;
      roll = random_range(0, 99);
      if (roll < extreme_percent) begin
        return FILL_EXTREME;
      end
      roll = random_range(0, 99);
      if (roll < zero_percent) begin
        return FILL_ZERO;
      end
      if (roll < zero_percent + sparse_percent) begin
        return FILL_SPARSE;
      end
      if (roll < zero_percent + sparse_percent + big_percent) begin
        return FILL_BIG;
      end
      return FILL_NORMAL;
    endfunction

    // candidate QPs, mostly from the group's own set
    function void pick_qps(tb_block block);
      int start;
      start = random_range(0, 3);
      /*verilator unroll_disable*/
      for (int c = 0; c < 4; c++) begin
        if (random_percent(75)) begin
          block.qp[c] = group_set[(start + c) % 4];
        end else begin
          block.qp[c] = clamp(qp_center + random_range(-qp_spread, qp_spread), qp_low, qp_high);
        end
      end
    endfunction

    // choose the QP of a new group and its neighbours
    function void open_group_qps();
      group_qp = clamp(qp_center + random_range(-qp_spread, qp_spread), qp_low, qp_high);
      group_set[0] = group_qp;
      group_set[1] = clamp(group_qp + random_range(1, 3), qp_low, qp_high);
      group_set[2] = clamp(group_qp - random_range(1, 3), qp_low, qp_high);
      group_set[3] = clamp(group_qp + random_range(-6, 6), qp_low, qp_high);
    endfunction

    // a block with its place and the pending CTU and row flags
    function tb_block new_block(int size, int comp, int x, int y, int cu_x, int cu_y, int cu_w, int cu_h, bit qg_first, bit cu_last);
      tb_block block;
      block = new();
      block.side.cand = 0;
      block.side.cand_last = 1'b1;
      block.side.last_bad = 1'b0;
      block.side.size = size;
      block.side.comp = comp;
      block.side.list = random_percent(inter_percent);
      block.side.qp = 0;
      block.side.x = x;
      block.side.y = y;
      block.side.qg_first = qg_first || row_first;
      block.side.cu_last = cu_last;
      block.side.cu_x = cu_x;
      block.side.cu_y = cu_y;
      block.side.cu_w = cu_w;
      block.side.cu_h = cu_h;
      block.side.ctu_first = ctu_first || row_first;
      block.side.row_first = row_first;
      block.side.above_qp = row_first ? row_above_qp : random_range(-12, 63);
      block.side.above_avail = row_first ? row_above_avail : 1'(random32());
      block.side.skip = 1'b0;
      block.noisy = noisy;
      block.count = random_range(cand_min, cand_max);
      ctu_first = 1'b0;
      row_first = 1'b0;
      pick_qps(block);
      return block;
    endfunction

    function tb_block new_skip(int cu_x, int cu_y, int cu_w, int cu_h, bit qg_first);
      tb_block block;
      int size;
      int comp;
      size = random_range(0, 3);
      comp = random_range(0, 2);
      block = new_block(size, comp, cu_x, cu_y, cu_x, cu_y, cu_w, cu_h, qg_first, 1'b1);
      block.skip = 1'b1;
      block.side.skip = 1'b1;
      block.count = 1;
      return block;
    endfunction

    // luma transform blocks of a CU, split at random
    function void add_luma(int x, int y, int log2);
      tb_place_t place;
      int half;
      if (log2 > 5 || (log2 > tb_min_log2 && random_percent(tb_split_percent))) begin
        half = 1 << (log2 - 3);
        add_luma(x, y, log2 - 1);
        add_luma(x + half, y, log2 - 1);
        add_luma(x, y + half, log2 - 1);
        add_luma(x + half, y + half, log2 - 1);
        return;
      end
      place.x = x;
      place.y = y;
      place.log2 = log2;
      place.comp = 0;
      places.push_back(place);
    endfunction

    // one CU: a skip transfer, or its luma and chroma blocks
    function void emit_cu(int x, int y, int log2);
      tb_block block;
      tb_place_t place;
      int cu_side;
      int group;
      int chroma_log2;
      int step;
      bit opens;
      cu_side = (1 << (log2 - 2)) - 1;
      group = 1 << group_log2;
      opens = ((4 * x) % group == 0) && ((4 * y) % group == 0);
      if (opens || row_first) begin
        open_group_qps();
      end
      if (!row_first && random_percent(skip_percent)) begin
        send(new_skip(x, y, cu_side, cu_side, opens));
        return;
      end
      places.delete();
      add_luma(x, y, log2);
      if (chroma && log2 >= 3) begin
        chroma_log2 = clamp(log2 - 1, 2, 5);
        step = 1 << (chroma_log2 - 1);
        /*verilator unroll_disable*/
        for (int comp = 1; comp <= 2; comp++) begin
          /*verilator unroll_disable*/
          for (int cy = 0; cy < (1 << (log2 - 1 - chroma_log2)); cy++) begin
            /*verilator unroll_disable*/
            for (int cx = 0; cx < (1 << (log2 - 1 - chroma_log2)); cx++) begin
              place.x = x + cx * step;
              place.y = y + cy * step;
              place.log2 = chroma_log2;
              place.comp = comp;
              places.push_back(place);
            end
          end
        end
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < places.size(); i++) begin
        place = places[i];
        block = new_block(place.log2 - 2, place.comp, place.x, place.y, x, y, cu_side, cu_side, opens && i == 0, i == places.size() - 1);
        fill_coefs(block, pick_fill());
        block.settle = 1'b1;
        block.settle_cand = random_range(0, block.count - 1);
        block.keep_error = random_percent(keep_error_percent);
        send(block);
      end
    endfunction

    // CU quadtree of one CTU
    function void emit_tree(int x, int y, int log2);
      int half;
      if (log2 > min_cu_log2 && random_percent(split_percent)) begin
        half = 1 << (log2 - 3);
        emit_tree(x, y, log2 - 1);
        emit_tree(x + half, y, log2 - 1);
        emit_tree(x, y + half, log2 - 1);
        emit_tree(x + half, y + half, log2 - 1);
        return;
      end
      emit_cu(x, y, log2);
    endfunction

    // a CTU row of random CUs
    function void emit_row(int ctus, int above_qp, bit above_avail);
      /*verilator unroll_disable*/
      for (int ctu = 0; ctu < ctus; ctu++) begin
        ctu_first = 1'b1;
        if (ctu == 0) begin
          row_first = 1'b1;
          row_above_qp = above_qp;
          row_above_avail = above_avail;
        end
        emit_tree(0, 0, 6);
      end
    endfunction

    // weight bank of random scaling factors
    function model_weight_bank_t random_bank();
      model_weight_bank_t bank;
      int factor;
      int reciprocal;
      /*verilator unroll_disable*/
      for (int word = 0; word < 64; word++) begin
        /*verilator unroll_disable*/
        for (int entry = 0; entry < 16; entry++) begin
          if (word == 63) begin
            reciprocal = 0;
          end else begin
            case (random_range(0, 9))
              0: factor = 1;
              1: factor = 255;
              2: factor = random_range(1, 255);
              default: factor = random_range(8, 40);
            endcase
            reciprocal = (factor == 1) ? 65535 : (65536 + factor / 2) / factor;
          end
          bank[word][16 * entry +: 16] = 16'(reciprocal);
        end
      end
      return bank;
    endfunction

    // chroma mapping of the 4:2:0 format, entry j for qi = j - 12
    function int chroma_map(int qi);
      int table_30 [14] = '{29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37};
      if (qi < 30) begin
        return qi;
      end
      if (qi <= 43) begin
        return table_30[qi - 30];
      end
      return qi - 6;
    endfunction

    // quadtree order of square CUs inside the CTU
    function void zorder(int index, int log2, output int x, output int y);
      int unit;
      unit = 1 << (log2 - 2);
      x = 0;
      y = 0;
      /*verilator unroll_disable*/
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        x = x | (((index >> (2 * bit_index)) & 1) << bit_index);
        y = y | (((index >> (2 * bit_index + 1)) & 1) << bit_index);
      end
      x = x * unit;
      y = y * unit;
    endfunction

    // one block at a place with chosen candidates and content
    function tb_block craft_block(int size, int comp, int x, int y, int cu_x, int cu_y, int cu_log2, bit qg_first, bit cu_last, int fill, int count, int q0, int q1, int q2, int q3);
      tb_block block;
      int cu_side;
      cu_side = (1 << (cu_log2 - 2)) - 1;
      block = new_block(size, comp, x, y, cu_x, cu_y, cu_side, cu_side, qg_first, cu_last);
      block.count = count;
      block.qp[0] = q0;
      block.qp[1] = q1;
      block.qp[2] = q2;
      block.qp[3] = q3;
      fill_coefs(block, fill);
      return block;
    endfunction

    // a CU of one luma block
    function void craft_cu(int log2, int x, int y, bit qg_first, int fill, int count, int q0, int q1, int q2, int q3);
      send(craft_block(log2 - 2, 0, x, y, x, y, log2, qg_first, 1'b1, fill, count, q0, q1, q2, q3));
    endfunction
  endclass
