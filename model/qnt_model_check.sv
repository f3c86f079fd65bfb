// Reference model worked examples
// verilator lint_off WIDTHEXPAND

module qnt_model_check;
  import qnt_model_pkg::*;

  int failures = 0;
  int checks = 0;
  longint corrupt = 0;

  // compare one figure
  task automatic expect_value(string name, longint got, longint want);
    checks++;
    if (got !== want + corrupt) begin
      failures++;
      $display("FAIL %s: got %0d, expected %0d", name, got, want + corrupt);
    end else begin
      $display("ok   %s = %0d", name, got);
    end
    corrupt = 0;
  endtask

  // single-candidate sideband
  function automatic model_sideband_t sideband(int size, int qp, int cu_x, int cu_y, int cu_w, bit qg_first, bit row_first);
    model_sideband_t side;
    side = '{default: 0};
    side.cand_last = 1;
    side.size = size;
    side.qp = qp;
    side.x = cu_x;
    side.y = cu_y;
    side.cu_x = cu_x;
    side.cu_y = cu_y;
    side.cu_w = cu_w;
    side.cu_h = cu_w;
    side.qg_first = qg_first;
    side.cu_last = 1;
    side.ctu_first = row_first;
    side.row_first = row_first;
    return side;
  endfunction

  initial begin
    model_quant_t quant;
    model_config_t cfg;
    model_config_t hevc;
    model_candidate_t cand;
    model_weight_bank_t bank;
    model_coefs_t coefs;
    model_block_t blk;
    model_record_t record;
    model_sideband_t side;
    qnt_core_model core;
    qnt_ring_model ring;
    ring_status_t status;
    ring_packet_t packet;
    ring_result_t result;
    int word;
    int entry;

    // inject one wrong expectation on request
    if ($test$plusargs("corrupt")) corrupt = 1;
    $display("model check: quantizer arithmetic");

    // flat list, QP 22, intra, 32x32, c = 1000
    expect_value("E1 ws", model_ws(4096, 4), 16384);
    expect_value("E1 qbits", model_qbits(22, 3), 19);
    quant = model_quantize(1000, 16384, 19, 0);
    expect_value("E1 level", quant.level, 31);
    expect_value("E1 e", quant.e, 64);
    expect_value("E1 e*e", quant.sq, 4096);

    // c = -32768 at QP -12, 32x32, flat
    expect_value("E2 ws", model_ws(4096, 0), 26214);
    expect_value("E2 qbits", model_qbits(-12, 3), 14);
    quant = model_quantize(-32768, 26214, 14, 0);
    expect_value("E2 level", quant.level, -32768);
    expect_value("E2 lm", quant.lm, 32768);
    expect_value("E2 e", quant.e, 32767);
    expect_value("E2 e*e", quant.sq, 1073676289);

    // c = 32767 at QP -12, 32x32, flat
    quant = model_quantize(32767, 26214, 14, 0);
    expect_value("E3 level", quant.level, 32767);
    expect_value("E3 e", quant.e, 32767);

    // QP 63 (VVC), flat
    expect_value("E4 qbits 4x4", model_qbits(63, 0), 29);
    quant = model_quantize(32767, model_ws(4096, 3), 29, 0);
    expect_value("E4 level 4x4 intra c=32767", quant.level, 1);
    expect_value("E4 e 4x4 intra c=32767", quant.e, 31);
    quant = model_quantize(-32768, model_ws(4096, 3), 26, 1);
    expect_value("E4 level 32x32 inter c=-32768", quant.level, -9);
    expect_value("E4 e 32x32 inter c=-32768", quant.e, -5);
    quant = model_quantize(1000, model_ws(4096, 3), 26, 0);
    expect_value("E4 level 32x32 intra c=1000", quant.level, 0);
    expect_value("E4 e*e 32x32 intra c=1000", quant.sq, 4900);

    // non-flat weight, m = 32
    expect_value("E5 r m=32", model_reciprocal(32), 2048);
    expect_value("E5 r m=1", model_reciprocal(1), 65535);
    expect_value("E5 r m=255", model_reciprocal(255), 257);
    expect_value("E5 ws r=2048 rem 4", model_ws(2048, 4), 8192);
    expect_value("E5 ws r=2048 rem 1", model_ws(2048, 1), 11651);
    expect_value("E5 ws r=65535 rem 0", model_ws(65535, 0), 419418);
    quant = model_quantize(1000, 8192, 19, 0);
    expect_value("E5 level QP 22 32x32", quant.level, 15);
    expect_value("E5 e*e QP 22 32x32", quant.sq, 25600);

    // chroma mapping with the HEVC 4:2:0 table
    hevc = model_config_default();
    for (int j = 0; j < CHROMA_ENTRIES; j++) begin
      hevc.chroma_table[j] = (j - 12 < 30) ? j - 12 : (j - 12 > 43) ? j - 18 : 0;
    end
    hevc.chroma_table[42] = 29;
    hevc.chroma_table[43] = 30;
    hevc.chroma_table[44] = 31;
    hevc.chroma_table[45] = 32;
    hevc.chroma_table[46] = 33;
    hevc.chroma_table[47] = 33;
    hevc.chroma_table[48] = 34;
    hevc.chroma_table[49] = 34;
    hevc.chroma_table[50] = 35;
    hevc.chroma_table[51] = 35;
    hevc.chroma_table[52] = 36;
    hevc.chroma_table[53] = 36;
    hevc.chroma_table[54] = 37;
    hevc.chroma_table[55] = 37;
    hevc.cb_offset = 3;
    hevc.cr_offset = -12;
    expect_value("E6 Cb q 40 offset +3", model_qc(hevc, 40, 1), 37);
    expect_value("E6 Cr q 40 offset -12", model_qc(hevc, 40, 2), 28);
    expect_value("E6 Y q 40", model_qc(hevc, 40, 0), 40);
    hevc.cb_offset = 12;
    expect_value("E6 Cb q 51 offset +12 HEVC clip", model_qc(hevc, 51, 1), 51);
    hevc.cr_offset = -5;
    expect_value("E6 Cr q -12 offset -5", model_qc(hevc, -12, 2), -12);
    cfg = model_config_default();
    cfg.codec = 1;
    cfg.cb_offset = 12;
    expect_value("E6 Cb q 60 offset +12 VVC identity", model_qc(cfg, 60, 1), 63);

    // delta wrap at the corner pairs
    $display("model check: delta QP");
    expect_value("E7 HEVC pred -12 q -12", model_delta_wrap(-12, -12, 0), 0);
    expect_value("E7 HEVC pred -12 q 51", model_delta_wrap(51, -12, 0), -1);
    expect_value("E7 HEVC pred 51 q -12", model_delta_wrap(-12, 51, 0), 1);
    expect_value("E7 HEVC pred 51 q 51", model_delta_wrap(51, 51, 0), 0);
    expect_value("E7 VVC pred -12 q -12", model_delta_wrap(-12, -12, 1), 0);
    expect_value("E7 VVC pred -12 q 63", model_delta_wrap(63, -12, 1), -1);
    expect_value("E7 VVC pred 63 q -12", model_delta_wrap(-12, 63, 1), 1);
    expect_value("E7 VVC pred 63 q 63", model_delta_wrap(63, 63, 1), 0);
    expect_value("E7 HEVC pred -12 q -10", model_delta_wrap(-10, -12, 0), 2);
    expect_value("E7 HEVC q 52 legal", model_qp_legal(52, 0), 0);
    expect_value("E7 VVC q 63 legal", model_qp_legal(63, 1), 1);
    expect_value("E7 q -13 legal", model_qp_legal(-13, 1), 0);

    // bits of a coded delta
    expect_value("E8 B(0)", model_dqp_bits(0), 1);
    expect_value("E8 B(1)", model_dqp_bits(1), 3);
    expect_value("E8 B(4)", model_dqp_bits(4), 6);
    expect_value("E8 B(5)", model_dqp_bits(5), 7);
    expect_value("E8 B(6)", model_dqp_bits(6), 9);
    expect_value("E8 B(12)", model_dqp_bits(12), 13);
    expect_value("E8 B(37)", model_dqp_bits(37), 17);
    expect_value("E8 B(-38)", model_dqp_bits(-38), 17);

    // distortion
    $display("model check: distortion and cost");
    expect_value("E9 D SE 4096 qp' 0", model_distortion(4096, 0), 6);
    expect_value("E9 D SE 4096 qp' 37", model_distortion(4096, 37), 32254);
    expect_value("E9 D SE 4096 qp' 75", model_distortion(4096, 75), 209715200);
    expect_value("E9 D SE max qp' 0", model_distortion(SE_MAX, 0), 6553599);
    expect_value("E9 D SE max qp' 37", model_distortion(SE_MAX, 37), 64'd33820770296);
    expect_value("E9 D SE max qp' 75", model_distortion(SE_MAX, 75), 64'd219902325504000);
    expect_value("E9 P at the largest D, lambda and R", model_partial_cost(DIST_MAX, 'hFFFFFFF, 'h2000000), 64'd9288674197897215);

    // weight placement
    $display("model check: weights");
    model_weight_place(1, 1, 1, 5, 3, word, entry);
    expect_value("E11 8x8 Cb inter (5,3) word", word, 23);
    expect_value("E11 8x8 Cb inter (5,3) entry", entry, 13);
    model_weight_place(3, 0, 1, 31, 31, word, entry);
    expect_value("E11 32x32 Y inter (31,31) word", word, 61);
    expect_value("E11 32x32 Y inter (31,31) entry", entry, 15);
    model_weight_place(3, 2, 0, 0, 0, word, entry);
    expect_value("E11 32x32 Cr intra DC word", word, 62);
    expect_value("E11 32x32 Cr intra DC entry", entry, 2);
    model_weight_place(3, 0, 1, 0, 0, word, entry);
    expect_value("E11 32x32 Y inter DC entry", entry, 7);
    model_weight_place(2, 0, 0, 15, 0, word, entry);
    expect_value("E11 16x16 Y intra (15,0) word", word, 30);
    expect_value("E11 16x16 Y intra (15,0) entry", entry, 7);
    model_weight_place(0, 2, 1, 3, 2, word, entry);
    expect_value("E11 4x4 Cr inter (3,2) word", word, 5);
    expect_value("E11 4x4 Cr inter (3,2) entry", entry, 11);
    model_weight_place(3, 1, 0, 17, 9, word, entry);
    expect_value("E11 32x32 Cb intra (17,9) word", word, 35);
    expect_value("E11 32x32 Cb intra (17,9) entry", entry, 4);
    model_weight_place(2, 2, 1, 1, 0, word, entry);
    expect_value("E11 16x16 Cr inter (1,0) word", word, 50);
    expect_value("E11 16x16 Cr inter (1,0) entry", entry, 0);

    // non-flat 16x16 DC candidate
    bank = model_flat_bank();
    bank[62][15:0] = 16'd2048;
    cfg = model_config_default();
    coefs = '{default: 0};
    coefs[0] = 1000;
    coefs[1] = 1000;
    cand = model_candidate(coefs, 22, 2, 0, 0, cfg, bank);
    expect_value("E12 DC level", cand.levels[0], 8);
    expect_value("E12 AC level", cand.levels[1], 15);
    expect_value("E12 SE", cand.se, 27904);
    expect_value("E12 R", cand.r, 23);
    expect_value("E12 D", cand.distortion, 109865);
    expect_value("E12 P", cand.p, 115753);

    // chroma candidate
    bank = model_flat_bank();
    hevc.cb_offset = 3;
    for (int i = 0; i < 64; i++) begin
      coefs[i] = shortint'(((i * 523) % 4000) - 2000);
    end
    cand = model_candidate(coefs, 40, 1, 1, 1, hevc, bank);
    expect_value("E13 8x8 Cb inter qc", cand.qc, 37);
    expect_value("E13 8x8 Cb inter SE", cand.se, 800918);
    expect_value("E13 8x8 Cb inter R", cand.r, 69);
    expect_value("E13 8x8 Cb inter P", cand.p, 100927074);
    expect_value("E13 level 0", cand.levels[0], -2);
    expect_value("E13 level 7", cand.levels[7], 2);

    // selection of a 4x4 block against pred 30
    $display("model check: selection and QP tracking");
    core = new();
    cfg = model_config_default();
    cfg.slice_qp = 30;
    core.receive_config(cfg);
    core.load_bank(0, model_flat_bank());
    blk.count = 3;
    coefs = '{default: 0};
    for (int i = 0; i < 16; i++) begin
      coefs[i] = shortint'((i * 97 - 700) * ((i % 3 != 0) ? 1 : -1));
    end
    for (int k = 0; k < 3; k++) begin
      blk.side[k] = sideband(0, (k == 0) ? 22 : (k == 1) ? 27 : 37, 0, 0, 0, 1, 1);
      blk.side[k].cand = k;
      blk.side[k].cand_last = (k == 2);
      blk.side[k].cu_last = 0;
      blk.side[k].cu_w = 3;
      blk.side[k].cu_h = 3;
      blk.coefs[k] = coefs;
    end
    record = core.process_block(blk);
    expect_value("E14 P q22", record.cand[0].p, 426540);
    expect_value("E14 C q22", record.cand[0].cost, 429356);
    expect_value("E14 C q27", record.cand[1].cost, 1662377);
    expect_value("E14 C q37", record.cand[2].cost, 12642434);
    expect_value("E14 winner", record.winner, 0);
    expect_value("E14 dqp", record.dqp, -8);
    expect_value("E14 qp", record.qp, 22);
    expect_value("E14 coded", record.coded, 1);
    expect_value("E14 beats", record.beats, 2);
    expect_value("E14 level 15", record.levels[15], -3);

    // same group after its delta
    for (int k = 0; k < 3; k++) begin
      blk.side[k].row_first = 0;
      blk.side[k].ctu_first = 0;
      blk.side[k].qg_first = 0;
      blk.side[k].x = 1;
      blk.side[k].cu_last = 1;
    end
    record = core.process_block(blk);
    expect_value("E15 q27 eligible", record.cand[1].eligible, 0);
    expect_value("E15 C q22", record.cand[0].cost, 426540);
    expect_value("E15 winner", record.winner, 0);
    expect_value("E15 dqp", record.dqp, 0);
    expect_value("E15 qp", record.qp, 22);
    expect_value("E15 map (3,3)", core.qp_map[3][3], 22);
    expect_value("E15 last_qp", core.last_qp, 22);

    // no eligible candidate
    blk.count = 1;
    blk.side[0] = sideband(0, 55, 4, 0, 0, 1, 0);
    blk.coefs[0] = coefs;
    record = core.process_block(blk);
    expect_value("E16 error", record.error, 1);
    expect_value("E16 qp", record.qp, 22);
    expect_value("E16 coded", record.coded, 0);

    // malformed origin outside the CU
    blk.side[0] = sideband(0, 22, 4, 0, 0, 1, 0);
    blk.side[0].x = 5;
    record = core.process_block(blk);
    expect_value("E17 malformed", record.malformed, 1);
    expect_value("E17 error", record.error, 1);

    // three groups and a skip, HEVC group 16
    core = new();
    cfg = model_config_default();
    cfg.slice_qp = 30;
    cfg.group_log2 = 4;
    core.receive_config(cfg);
    core.load_bank(0, model_flat_bank());
    coefs = '{default: 0};
    coefs[0] = 1000;
    blk.count = 1;
    blk.coefs[0] = coefs;
    blk.side[0] = sideband(2, 30, 0, 0, 3, 1, 1);
    record = core.process_block(blk);
    expect_value("E18 (0,0) pred", record.pred, 30);
    expect_value("E18 (0,0) qp", record.qp, 30);
    expect_value("E18 (0,0) dqp", record.dqp, 0);
    blk.side[0] = sideband(2, 40, 4, 0, 3, 1, 0);
    record = core.process_block(blk);
    expect_value("E18 (16,0) pred", record.pred, 30);
    expect_value("E18 (16,0) dqp", record.dqp, 10);
    expect_value("E18 (16,0) qp", record.qp, 40);
    side = sideband(0, 0, 0, 4, 3, 1, 0);
    side.skip = 1;
    record = core.process_skip(side);
    expect_value("E18 (0,16) skip qp", record.qp, 35);
    expect_value("E18 (0,16) skip coded", record.coded, 0);
    blk.side[0] = sideband(2, 38, 4, 4, 3, 1, 0);
    record = core.process_block(blk);
    expect_value("E18 (16,16) pred", record.pred, 38);
    expect_value("E18 (16,16) dqp", record.dqp, 0);
    expect_value("E18 (16,16) qp", record.qp, 38);

    // VVC row start from the row above
    core = new();
    cfg = model_config_default();
    cfg.codec = 1;
    cfg.slice_qp = 30;
    core.receive_config(cfg);
    core.load_bank(0, model_flat_bank());
    blk.coefs[0][0] = 32767;
    blk.side[0] = sideband(2, 63, 0, 0, 3, 1, 1);
    blk.side[0].above_avail = 1;
    blk.side[0].above_qp = -12;
    record = core.process_block(blk);
    expect_value("E19 VVC pred", record.pred, -12);
    expect_value("E19 VVC dqp", record.dqp, -1);
    expect_value("E19 VVC qp", record.qp, 63);

    // first block after reset without a row start
    core.reset();
    core.receive_config(cfg);
    blk.side[0] = sideband(2, 30, 0, 0, 3, 1, 0);
    record = core.process_block(blk);
    expect_value("E20 error after reset", record.error, 1);
    expect_value("E20 qp after reset", record.qp, 0);
    blk.side[0] = sideband(2, 30, 0, 0, 3, 1, 1);
    record = core.process_block(blk);
    expect_value("E20 row start after reset", record.error, 0);

    // ring packets
    $display("model check: ring");
    ring = new();
    status = '{default: 0};
    packet = '{default: 0};
    packet.valid = 1;
    result = ring.step(packet, status);
    expect_value("E21 read ID data", result.out.data, 'h514E5401);
    expect_value("E21 read ID executed", result.out.executed, 1);
    packet.hop = 3;
    result = ring.step(packet, status);
    expect_value("E21 hop 3 out", result.out.hop, 2);
    expect_value("E21 hop 3 executed", result.out.executed, 0);
    packet.hop = 0;
    packet.broadcast = 1;
    result = ring.step(packet, status);
    expect_value("E21 broadcast read error", result.out.error, 1);
    packet.broadcast = 0;
    packet.addr = 'h40;
    result = ring.step(packet, status);
    expect_value("E21 chroma word 0", result.out.data, 'h77767574);
    packet.write = 1;
    packet.addr = 'h04;
    packet.data = 'h1234;
    status.busy = 1;
    result = ring.step(packet, status);
    expect_value("E22 busy write error", result.out.error, 1);
    expect_value("E22 lambda kept", ring.lambda, 'h100);
    expect_value("E22 errors", ring.read_register('h02, status), 1);
    expect_value("E22 status", ring.read_register('h01, status), 'h18);
    status.busy = 0;
    result = ring.step(packet, status);
    expect_value("E22 write error", result.out.error, 0);
    expect_value("E22 send config", result.send_config, 1);
    expect_value("E22 lambda", ring.config_word().lambda, 'h1234);
    packet.addr = 'h02;
    result = ring.step(packet, status);
    expect_value("E22 errors cleared", ring.read_register('h01, status), 0);
    packet.addr = 'h10;
    packet.data = 'hBEEF0001;
    status.bank_pending = 1;
    result = ring.step(packet, status);
    expect_value("E23 weight while pending", result.refused, 1);
    status.bank_pending = 0;
    result = ring.step(packet, status);
    packet.addr = 'h17;
    packet.data = 'h00070006;
    result = ring.step(packet, status);
    expect_value("E23 send weight", result.send_weight, 1);
    expect_value("E23 weight entry 0", longint'(result.weight_data[15:0]), 1);
    expect_value("E23 weight entry 15", longint'(result.weight_data[255:240]), 7);
    packet.addr = 'h06;
    packet.data = 7;
    result = ring.step(packet, status);
    expect_value("E24 group 7 refused", result.refused, 1);
    packet.addr = 'h07;
    packet.data = 'h7C;
    result = ring.step(packet, status);
    expect_value("E24 slice QP -4", ring.config_word().slice_qp, -4);
    expect_value("E24 pack", longint'(ring_pack(result.out)), 'h0607_0000_007C);

    // report
    $display("model check: %0d checks, %0d failures", checks, failures);
    if (failures != 0) $fatal(1, "model check failed");
    $finish;
  end
endmodule
