// Quantizer array reference model

package qnt_model_pkg;

  // limits
  localparam longint SE_MAX = 64'h0000_0000_FFFF_FFFF;
  localparam longint DIST_MAX = 64'h0000_FFFF_FFFF_FFFF;
  localparam longint COST_MAX = 64'h00FF_FFFF_FFFF_FFFF;
  localparam int MAX_COEFS = 1024;
  localparam int CHROMA_ENTRIES = 76;

  // coefficient and weight containers
  typedef shortint model_coefs_t [MAX_COEFS];
  typedef logic [255:0] model_weight_word_t;
  typedef model_weight_word_t model_weight_bank_t [64];
  typedef int model_chroma_table_t [CHROMA_ENTRIES];

  // committed configuration, in the units of the register table
  typedef struct {
    longint lambda;
    bit codec;
    int group_log2;
    int slice_qp;
    int cb_offset;
    int cr_offset;
    bit bank;
    model_chroma_table_t chroma_table;
  } model_config_t;

  // one coefficient
  typedef struct {
    int level;
    int lm;
    int e;
    longint sq;
  } model_quant_t;

  // sideband of one candidate as sampled on its first beat
  // The caller sets last_bad when coef_last was wrong on any beat of the candidate.
  typedef struct {
    int cand;
    bit cand_last;
    bit last_bad;
    int size;
    int comp;
    bit list;
    int qp;
    int x;
    int y;
    bit qg_first;
    bit cu_last;
    int cu_x;
    int cu_y;
    int cu_w;
    int cu_h;
    bit ctu_first;
    bit row_first;
    int above_qp;
    bit above_avail;
    bit skip;
  } model_sideband_t;

  // one block as the input received it
  typedef struct {
    int count;
    model_sideband_t side [4];
    model_coefs_t coefs [4];
  } model_block_t;

  // one candidate after quantization and cost
  typedef struct {
    int qp;
    int qc;
    int qpp;
    int qbits;
    longint se;
    longint r;
    bit coded;
    longint distortion;
    longint p;
    bit legal;
    bit eligible;
    int d;
    int bits;
    longint cost;
    model_coefs_t levels;
  } model_candidate_t;

  // result record and the winner's levels
  typedef struct {
    int winner;
    int qp;
    int dqp;
    bit coded;
    bit error;
    bit malformed;
    int pred;
    int beats;
    int count;
    model_candidate_t cand [4];
    model_coefs_t levels;
  } model_record_t;

  // ring packet
  typedef struct {
    bit valid;
    int hop;
    bit broadcast;
    bit write;
    bit executed;
    bit error;
    int addr;
    longint data;
  } ring_packet_t;

  // core status as the ring domain sees it
  typedef struct {
    bit core_bank;
    bit bank_pending;
    bit core_in_reset;
    bit busy;
  } ring_status_t;

  // outcome of one packet in one copy
  typedef struct {
    ring_packet_t out;
    bit executed_here;
    bit refused;
    bit send_config;
    bit send_weight;
    int weight_addr;
    model_weight_word_t weight_data;
  } ring_result_t;

  // look up quantization scale
  function automatic int model_quant_scale(int rem);
    case (rem)
      0: return 26214;
      1: return 23302;
      2: return 20560;
      3: return 18396;
      4: return 16384;
      default: return 14564;
    endcase
  endfunction

  // look up distortion scale
  function automatic int model_dist_scale(int b);
    case (b)
      0: return 25600;
      1: return 32254;
      default: return 40637;
    endcase
  endfunction

  // form weight and step product
  function automatic int model_ws(int r, int rem);
    longint product;
    int entry;
    entry = r & 'hFFFF;
    product = longint'(entry) * longint'(model_quant_scale(rem));
    product = product + 2048;
    return int'(product >>> 12);
  endfunction

  // quantize one coefficient
  function automatic model_quant_t model_quantize(int c, int ws, int qbits, bit inter);
    model_quant_t result;
    shortint value;
    longint a;
    longint p;
    longint offset;
    longint u;
    longint limit;
    longint v;
    longint e;

    value = shortint'(c);
    a = (value < 0) ? -longint'(value) : longint'(value);
    p = a * longint'(ws);

    offset = longint'(inter ? 85 : 171) << (qbits - 9);
    u = (p + offset) >>> qbits;
    limit = (value < 0) ? 32768 : 32767;
    result.lm = int'((u > limit) ? limit : u);
    result.level = (value < 0) ? -result.lm : result.lm;

    v = p >>> (qbits - 8);
    e = v - (longint'(result.lm) << 8);
    if (e > 32767) e = 32767;
    if (e < -32767) e = -32767;
    result.e = int'(e);
    result.sq = e * e;
    return result;
  endfunction

  // map luma QP to chroma QP
  function automatic int model_chroma_qc(int q, int comp, bit codec, int cb_offset, int cr_offset, model_chroma_table_t chroma_table);
    int offset;
    int qmax;
    int qi;

    if (comp == 0) return q;
    offset = (comp == 1) ? cb_offset : cr_offset;
    qmax = codec ? 63 : 57;
    qi = q + offset;
    if (qi < -12) qi = -12;
    if (qi > qmax) qi = qmax;
    return chroma_table[qi + 12];
  endfunction

  // map QP under a configuration
  function automatic int model_qc(model_config_t cfg, int q, int comp);
    return model_chroma_qc(q, comp, cfg.codec, cfg.cb_offset, cfg.cr_offset, cfg.chroma_table);
  endfunction

  // derive quantizer shift
  function automatic int model_qbits(int qc, int size);
    int qpp;
    qpp = qc + 12;
    return 14 + (qpp / 6) + (3 - size);
  endfunction

  // scale squared error to distortion
  function automatic longint model_distortion(longint se, int qpp);
    logic [127:0] wide;
    int k;
    int b;

    k = qpp / 3;
    b = qpp % 3;
    wide = 128'(se) * 128'(model_dist_scale(b));
    wide = wide << k;
    wide = wide >> 24;
    if (wide > 128'(DIST_MAX)) return DIST_MAX;
    return longint'(wide);
  endfunction

  // add rate to distortion
  function automatic longint model_partial_cost(longint distortion, longint lambda, longint r);
    logic [127:0] wide;
    wide = 128'(distortion) + 128'(lambda) * 128'(r);
    if (wide > 128'(COST_MAX)) return COST_MAX;
    return longint'(wide);
  endfunction

  // add delta QP bits
  function automatic longint model_cost(longint p, longint lambda, int bits);
    logic [127:0] wide;
    wide = 128'(p) + 128'(lambda) * 128'(bits);
    if (wide > 128'(COST_MAX)) return COST_MAX;
    return longint'(wide);
  endfunction

  // wrap QP difference
  function automatic int model_delta_wrap(int q, int pred, bit codec);
    int span;
    int half;
    int m;

    span = codec ? 76 : 64;
    half = codec ? 38 : 32;
    m = (q - pred + half) % span;
    if (m < 0) m = m + span;
    return m - half;
  endfunction

  // count delta QP bits
  function automatic int model_dqp_bits(int d);
    int magnitude;
    int suffix;
    int log2v;

    magnitude = (d < 0) ? -d : d;
    if (magnitude == 0) return 1;
    if (magnitude <= 4) return magnitude + 2;
    suffix = magnitude - 4;
    log2v = 0;
    while ((suffix >> (log2v + 1)) != 0) log2v++;
    return 5 + (2 * log2v + 1) + 1;
  endfunction

  // check codec QP range
  function automatic bit model_qp_legal(int q, bit codec);
    return (q >= -12) && (q <= (codec ? 63 : 51));
  endfunction

  // locate a coefficient's weight
  function automatic void model_weight_place(int size, int comp, bit list, int x, int y, output int word, output int entry);
    int matrix;
    int n;
    int bx;
    int by;
    int base;
    int id;
    int j;

    matrix = 3 * int'(list) + comp;
    n = 4 << size;

    // select 4x4 list
    if (size == 0) begin
      word = matrix;
      entry = 4 * y + x;
      return;
    end

    // select DC entry
    if (size >= 2 && x == 0 && y == 0) begin
      word = 62;
      entry = (size == 3 && comp == 0) ? 6 + int'(list) : matrix;
      return;
    end

    // select 8x8 base list
    bx = x * 8 / n;
    by = y * 8 / n;
    if (size == 1) begin
      base = 6;
      id = matrix;
    end else if (size == 2 || comp != 0) begin
      base = 30;
      id = matrix;
    end else begin
      base = 54;
      id = int'(list);
    end
    j = by / 2;
    word = base + 4 * id + j;
    entry = 8 * (by - 2 * j) + bx;
  endfunction

  // read a coefficient's weight
  function automatic int model_weight_r(model_weight_bank_t bank, int size, int comp, bit list, int x, int y);
    int word;
    int entry;
    model_weight_place(size, comp, list, x, y, word, entry);
    return int'(bank[word][16 * entry +: 16]);
  endfunction

  // invert a scaling factor
  function automatic int model_reciprocal(int m);
    if (m <= 1) return 65535;
    return (65536 + m / 2) / m;
  endfunction

  // build flat bank
  function automatic model_weight_bank_t model_flat_bank();
    model_weight_bank_t bank;
    for (int word = 0; word < 64; word++) begin
      for (int entry = 0; entry < 16; entry++) begin
        bank[word][16 * entry +: 16] = 16'd4096;
      end
    end
    return bank;
  endfunction

  // quantize and cost one candidate
  function automatic model_candidate_t model_candidate(model_coefs_t coefs, int q, int size, int comp, bit list, model_config_t cfg, model_weight_bank_t bank);
    model_candidate_t result;
    model_quant_t quant;
    int n;
    int rem;
    int r;
    int ws;

    result.qp = q;
    result.qc = model_qc(cfg, q, comp);
    result.qpp = result.qc + 12;
    result.qbits = model_qbits(result.qc, size);
    rem = result.qpp % 6;
    n = 4 << size;

    // quantize every coefficient
    result.se = 0;
    result.r = 0;
    for (int i = 0; i < MAX_COEFS; i++) begin
      result.levels[i] = 0;
    end
    for (int i = 0; i < n * n; i++) begin
      r = model_weight_r(bank, size, comp, list, i % n, i / n);
      ws = model_ws(r, rem);
      quant = model_quantize(int'(coefs[i]), ws, result.qbits, list);
      result.levels[i] = shortint'(quant.level);
      result.se = result.se + quant.sq;
      if (result.se > SE_MAX) result.se = SE_MAX;
      result.r = result.r + longint'(quant.lm);
    end

    // form partial cost
    result.coded = (result.r > 0);
    result.distortion = model_distortion(result.se, result.qpp);
    result.p = model_partial_cost(result.distortion, cfg.lambda, result.r);
    result.legal = model_qp_legal(q, cfg.codec);
    result.eligible = 0;
    result.d = 0;
    result.bits = 0;
    result.cost = result.p;
    return result;
  endfunction

  // clear configuration
  function automatic model_config_t model_config_cleared();
    model_config_t cfg;
    cfg.lambda = 0;
    cfg.codec = 0;
    cfg.group_log2 = 3;
    cfg.slice_qp = 0;
    cfg.cb_offset = 0;
    cfg.cr_offset = 0;
    cfg.bank = 0;
    for (int j = 0; j < CHROMA_ENTRIES; j++) begin
      cfg.chroma_table[j] = 0;
    end
    return cfg;
  endfunction

  // set ring reset configuration
  function automatic model_config_t model_config_default();
    model_config_t cfg;
    cfg = model_config_cleared();
    cfg.lambda = 'h100;
    cfg.slice_qp = 32;
    for (int j = 0; j < CHROMA_ENTRIES; j++) begin
      cfg.chroma_table[j] = j - 12;
    end
    return cfg;
  endfunction

  // sign-extend a register field
  function automatic int model_signed(int value, int width);
    int field;
    field = value & ((1 << width) - 1);
    if (field >= (1 << (width - 1))) field = field - (1 << width);
    return field;
  endfunction

  // pack packet
  function automatic logic [47:0] ring_pack(ring_packet_t packet);
    logic [47:0] bits;
    bits[47:44] = 4'(packet.hop);
    bits[43] = packet.broadcast;
    bits[42] = packet.write;
    bits[41] = packet.executed;
    bits[40] = packet.error;
    bits[39:32] = 8'(packet.addr);
    bits[31:0] = 32'(packet.data);
    return bits;
  endfunction

  // unpack packet
  function automatic ring_packet_t ring_unpack(logic valid, logic [47:0] data);
    ring_packet_t packet;
    packet.valid = (valid === 1'b1);
    packet.hop = int'(data[47:44]);
    packet.broadcast = data[43];
    packet.write = data[42];
    packet.executed = data[41];
    packet.error = data[40];
    packet.addr = int'(data[39:32]);
    packet.data = longint'(data[31:0]);
    return packet;
  endfunction

  // core state
  class qnt_core_model;
    model_config_t received;
    model_config_t committed;
    bit active_bank;
    model_weight_word_t banks [2][64];
    int qp_map [16][16];
    int last_qp;
    int pred;
    bit coded_in_group;
    int group_qp;
    bit first_after_reset;

    function new();
      for (int b = 0; b < 2; b++) begin
        for (int word = 0; word < 64; word++) begin
          banks[b][word] = '0;
        end
      end
      reset();
    endfunction

    // clear state on a core reset
    function void reset();
      received = model_config_cleared();
      committed = model_config_cleared();
      active_bank = 0;
      for (int y = 0; y < 16; y++) begin
        for (int x = 0; x < 16; x++) begin
          qp_map[y][x] = 0;
        end
      end
      last_qp = 0;
      pred = 0;
      coded_in_group = 0;
      group_qp = 0;
      first_after_reset = 1;
    endfunction

    // take a configuration from the crossing
    function void receive_config(model_config_t cfg);
      received = cfg;
    endfunction

    // take a weight word into the inactive bank
    // The ring refuses weight words while a bank change is pending, so the core bank here is the one the caller expects.
    function void write_weight(int addr, model_weight_word_t data);
      banks[~active_bank][addr & 63] = data;
    endfunction

    // load a whole bank directly
    function void load_bank(bit bank, model_weight_bank_t contents);
      for (int word = 0; word < 64; word++) begin
        banks[bank][word] = contents[word];
      end
    endfunction

    // copy one bank
    function model_weight_bank_t bank_contents(bit bank);
      model_weight_bank_t contents;
      for (int word = 0; word < 64; word++) begin
        contents[word] = banks[bank][word];
      end
      return contents;
    endfunction

    // commit at a block's read start
    function void commit_block(bit row_first);
      committed.lambda = received.lambda;
      if (row_first) begin
        committed = received;
        active_bank = received.bank;
      end
    endfunction

    // check origin against the CU
    function bit outside_cu(model_sideband_t side);
      if (side.x < side.cu_x || side.x > side.cu_x + side.cu_w) return 1;
      if (side.y < side.cu_y || side.y > side.cu_y + side.cu_h) return 1;
      return 0;
    endfunction

    // apply malformed rules
    function bit malformed(model_block_t blk);
      model_sideband_t first;
      model_sideband_t side;
      bit bad;

      first = blk.side[0];
      bad = 0;
      if (blk.count < 1 || blk.count > 4) bad = 1;
      for (int i = 0; i < blk.count && i < 4; i++) begin
        side = blk.side[i];
        if (side.last_bad) bad = 1;
        if (side.cand != i) bad = 1;
        if (side.size != first.size || side.comp != first.comp || side.list != first.list) bad = 1;
        if (side.x != first.x || side.y != first.y) bad = 1;
        if (side.qg_first != first.qg_first || side.cu_last != first.cu_last) bad = 1;
        if (side.cu_x != first.cu_x || side.cu_y != first.cu_y) bad = 1;
        if (side.cu_w != first.cu_w || side.cu_h != first.cu_h) bad = 1;
        if (side.ctu_first != first.ctu_first || side.row_first != first.row_first) bad = 1;
        if (side.above_qp != first.above_qp || side.above_avail != first.above_avail) bad = 1;
      end
      if (blk.count == 4 && !blk.side[3].cand_last) bad = 1;
      if (first.comp == 3) bad = 1;
      if (outside_cu(first)) bad = 1;
      if (first_after_reset && !first.row_first) bad = 1;
      return bad;
    endfunction

    // start a row and open a group
    function void open_group(model_sideband_t side);
      int size4;
      int origin_x;
      int origin_y;
      int qa;
      int qb;

      if (side.row_first) last_qp = committed.slice_qp;
      if (!(side.qg_first || side.row_first)) return;

      size4 = 1 << (committed.group_log2 - 2);
      origin_x = side.cu_x - (side.cu_x % size4);
      origin_y = side.cu_y - (side.cu_y % size4);
      qa = (origin_x > 0) ? qp_map[origin_y][origin_x - 1] : last_qp;
      qb = (origin_y > 0) ? qp_map[origin_y - 1][origin_x] : last_qp;
      pred = (qa + qb + 1) >>> 1;
      if (committed.codec && side.row_first && side.above_avail) pred = model_signed(side.above_qp, 7);
      coded_in_group = 0;
      group_qp = pred;
    endfunction

    // write the CU area at its last transfer
    function void close_cu(model_sideband_t side);
      if (!side.cu_last) return;
      for (int y = side.cu_y; y <= side.cu_y + side.cu_h && y < 16; y++) begin
        for (int x = side.cu_x; x <= side.cu_x + side.cu_w && x < 16; x++) begin
          qp_map[y][x] = group_qp;
        end
      end
      last_qp = group_qp;
    endfunction

    // clear a record
    function model_record_t empty_record();
      model_record_t record;
      record.winner = 0;
      record.qp = 0;
      record.dqp = 0;
      record.coded = 0;
      record.error = 0;
      record.malformed = 0;
      record.pred = 0;
      record.beats = 0;
      record.count = 0;
      for (int i = 0; i < MAX_COEFS; i++) begin
        record.levels[i] = 0;
      end
      return record;
    endfunction

    // decide one block
    // The received configuration is committed first, because a block's read start is a commit point.
    function model_record_t process_block(model_block_t blk);
      model_record_t record;
      model_sideband_t first;
      model_weight_bank_t bank;
      int best;
      int n;

      record = empty_record();
      first = blk.side[0];
      record.count = blk.count;

      // commit and check
      commit_block(first.row_first);
      record.malformed = malformed(blk);
      if (first.row_first) first_after_reset = 0;
      open_group(first);
      record.pred = pred;

      // evaluate candidates
      best = -1;
      if (!record.malformed) begin
        bank = bank_contents(active_bank);
        for (int i = 0; i < blk.count; i++) begin
          record.cand[i] = model_candidate(blk.coefs[i], model_signed(blk.side[i].qp, 7), first.size, first.comp, first.list, committed, bank);
          record.cand[i].eligible = record.cand[i].legal && (!record.cand[i].coded || !coded_in_group || record.cand[i].qp == group_qp);
          record.cand[i].d = model_delta_wrap(record.cand[i].qp, pred, committed.codec);
          record.cand[i].bits = (record.cand[i].coded && !coded_in_group) ? model_dqp_bits(record.cand[i].d) : 0;
          record.cand[i].cost = model_cost(record.cand[i].p, committed.lambda, record.cand[i].bits);
          if (record.cand[i].eligible && (best < 0 || record.cand[i].cost < record.cand[best].cost)) best = i;
        end
      end

      // decide and update group
      record.error = record.malformed || (best < 0);
      if (!record.error) begin
        record.winner = best;
        if (record.cand[best].coded) begin
          record.coded = 1;
          if (!coded_in_group) begin
            record.dqp = record.cand[best].d;
            group_qp = record.cand[best].qp;
            coded_in_group = 1;
          end
          n = 4 << first.size;
          record.beats = n * n / 8;
          record.levels = record.cand[best].levels;
        end
      end
      record.qp = group_qp;
      close_cu(first);
      return record;
    endfunction

    // decide one skip transfer
    function model_record_t process_skip(model_sideband_t side);
      model_record_t record;

      record = empty_record();
      commit_block(side.row_first);
      record.malformed = (first_after_reset && !side.row_first) || outside_cu(side);
      if (side.row_first) first_after_reset = 0;
      open_group(side);
      record.pred = pred;
      record.error = record.malformed;
      record.qp = group_qp;
      close_cu(side);
      return record;
    endfunction
  endclass

  // ring_clk cycles from a packet at ring_in to the same packet at ring_out
  localparam int RING_HOP_CYCLES = 2;

  // ring registers of one copy
  class qnt_ring_model;
    int errors;
    bit sticky;
    longint lambda;
    bit codec;
    int group_log2;
    int slice_qp;
    int chroma_offset;
    bit bank;
    int weight_addr;
    longint weight_data [8];
    longint chroma_words [19];

    function new();
      for (int k = 0; k < 8; k++) begin
        weight_data[k] = 0;
      end
      reset();
    endfunction

    // return registers to reset values
    function void reset();
      errors = 0;
      sticky = 0;
      lambda = 'h100;
      codec = 0;
      group_log2 = 3;
      slice_qp = 32;
      chroma_offset = 0;
      bank = 0;
      weight_addr = 0;
      for (int i = 0; i < 19; i++) begin
        int word;
        word = 0;
        for (int k = 0; k < 4; k++) begin
          word = word | (((4 * i + k - 12) & 127) << (8 * k));
        end
        chroma_words[i] = longint'(word);
      end
    endfunction

    // read one register
    function longint read_register(int addr, ring_status_t status);
      int slice_bits;
      int offset_bits;
      slice_bits = slice_qp & 127;
      offset_bits = chroma_offset & 'h1F1F;
      case (addr)
        'h00: return 'h514E5401;
        'h01: return (longint'(sticky) << 4) | (longint'(status.busy) << 3) | (longint'(status.core_in_reset) << 2) | (longint'(status.bank_pending) << 1) | longint'(status.core_bank);
        'h02: return longint'(errors);
        'h04: return lambda;
        'h05: return longint'(codec);
        'h06: return longint'(group_log2);
        'h07: return longint'(slice_bits);
        'h08: return longint'(offset_bits);
        'h09: return longint'(bank);
        'h0A: return longint'(weight_addr);
        default: begin
          if (addr >= 'h40 && addr <= 'h52) return chroma_words[addr - 'h40];
          return 0;
        end
      endcase
    endfunction

    // gather configuration
    function model_config_t config_word();
      model_config_t cfg;
      cfg.lambda = lambda;
      cfg.codec = codec;
      cfg.group_log2 = group_log2;
      cfg.slice_qp = model_signed(slice_qp, 7);
      cfg.cb_offset = model_signed(chroma_offset, 5);
      cfg.cr_offset = model_signed(chroma_offset >> 8, 5);
      cfg.bank = bank;
      for (int j = 0; j < CHROMA_ENTRIES; j++) begin
        cfg.chroma_table[j] = model_signed(int'(chroma_words[j / 4] >> (8 * (j % 4))), 7);
      end
      return cfg;
    endfunction

    // gather weight word
    function model_weight_word_t weight_word();
      model_weight_word_t word;
      for (int k = 0; k < 8; k++) begin
        word[32 * k +: 32] = 32'(weight_data[k]);
      end
      return word;
    endfunction

    // write one register
    function void write_register(int addr, longint data, ring_status_t status, inout ring_result_t result);
      bit config_reg;
      bit refused;

      config_reg = (addr >= 'h04 && addr <= 'h09) || (addr >= 'h40 && addr <= 'h52);
      refused = 0;

      // apply refusal rules
      if (config_reg && (status.busy || status.core_in_reset)) refused = 1;
      if (addr == 'h06 && (data[31:0] < 3 || data[31:0] > 6)) refused = 1;
      if (addr >= 'h10 && addr <= 'h17 && status.bank_pending) refused = 1;
      if (addr != 'h02 && (status.busy || status.core_in_reset)) refused = 1;
      if (!(config_reg || addr == 'h02 || addr == 'h0A || (addr >= 'h10 && addr <= 'h17))) refused = 1;

      // count a refusal
      if (refused) begin
        result.refused = 1;
        sticky = 1;
        if (errors < 65535) errors++;
        return;
      end

      // update the register
      case (addr)
        'h02: begin
          errors = 0;
          sticky = 0;
        end
        'h04: lambda = data & 'hFFFFFFF;
        'h05: codec = data[0];
        'h06: group_log2 = int'(data & 7);
        'h07: slice_qp = int'(data & 127);
        'h08: chroma_offset = int'(data & 'h1F1F);
        'h09: bank = data[0];
        'h0A: weight_addr = int'(data & 63);
        default: begin
          if (addr >= 'h40) chroma_words[addr - 'h40] = data & 'h7F7F7F7F;
          if (addr >= 'h10 && addr <= 'h17) weight_data[addr - 'h10] = data & 64'hFFFFFFFF;
        end
      endcase

      // start a transfer
      if (config_reg) result.send_config = 1;
      if (addr == 'h17) begin
        result.send_weight = 1;
        result.weight_addr = weight_addr;
        result.weight_data = weight_word();
      end
    endfunction

    // pass one packet through this copy
    function ring_result_t step(ring_packet_t packet, ring_status_t status);
      ring_result_t result;

      result.out = packet;
      result.executed_here = 0;
      result.refused = 0;
      result.send_config = 0;
      result.send_weight = 0;
      result.weight_addr = 0;
      result.weight_data = '0;
      if (!packet.valid) return result;

      // handle broadcast
      if (packet.broadcast) begin
        if (packet.write) begin
          result.executed_here = 1;
          write_register(packet.addr, packet.data, status, result);
          result.out.executed = 1;
        end
        if (!packet.write || result.refused) result.out.error = 1;
        if (packet.hop != 0) result.out.hop = packet.hop - 1;
        return result;
      end

      // handle unicast
      if (packet.hop == 0 && !packet.executed) begin
        result.executed_here = 1;
        result.out.executed = 1;
        if (packet.write) begin
          write_register(packet.addr, packet.data, status, result);
          if (result.refused) result.out.error = 1;
        end else begin
          result.out.data = read_register(packet.addr, status);
        end
      end else if (packet.hop != 0) begin
        result.out.hop = packet.hop - 1;
      end
      return result;
    endfunction
  endclass

endpackage
