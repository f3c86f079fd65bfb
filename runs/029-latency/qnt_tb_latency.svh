// Latency runs of run 029, included into a scratch copy of the testbench; not part of the build

  function automatic void latency_mark(string text);
    $display("M %s", text);
  endfunction

  // one block alone in the design, sent after extra idle cycles
  task automatic latency_block(string label, int size, int comp, int count, int extra);
    tb_block block;
    drain(40000);
    core_cycles(extra);
    gen.ctu_first = 1'b1;
    block = gen.craft_block(size, comp, 0, 0, 0, 0, size + 2, 1'b1, 1'b1, FILL_NORMAL, count, 30, 32, 28, 34);
    latency_mark($sformatf("BEGIN %s %0d %0d %0d %0d", label, size, comp, count, extra));
    gen.send(block);
    wait_sent(200000);
    drain(40000);
    latency_mark("END");
  endtask

  task automatic latency_skip(int extra);
    drain(40000);
    core_cycles(extra);
    latency_mark($sformatf("BEGIN skip 0 0 1 %0d", extra));
    gen.send(gen.new_skip(0, 0, 3, 3, 1'b1));
    wait_sent(200000);
    drain(40000);
    latency_mark("END");
  endtask

  task automatic test_latency();
    set_row(0, 6, 30, 0, 0);
    gen.inter_percent = 0;
    gen.noisy = 1'b0;
    gap_percent = 0;
    gen.row_first = 1'b1;
    latency_block("warm", 0, 0, 1, 0);
    gen.row_first = 1'b0;

    // A: both matrix buffers hold the block's matrix, four extra-cycle counts
    /*verilator unroll_disable*/
    for (int size = 0; size < 4; size++) begin
      /*verilator unroll_disable*/
      for (int count = 1; count <= 4; count++) begin
        latency_block("warm", size, 0, 1, 0);
        latency_block("warm", size, 0, 1, 0);
        /*verilator unroll_disable*/
        for (int extra = 0; extra < 4; extra++) begin
          latency_block("nofetch", size, 0, count, extra);
        end
      end
    end

    // B: both buffers hold another matrix, so the block fetches
    /*verilator unroll_disable*/
    for (int size = 0; size < 4; size++) begin
      /*verilator unroll_disable*/
      for (int count = 1; count <= 4; count++) begin
        /*verilator unroll_disable*/
        for (int extra = 0; extra < 2; extra++) begin
          latency_block("warm", size, 1, 1, 0);
          latency_block("warm", size, 1, 1, 0);
          latency_block("fetch", size, 0, count, extra);
        end
      end
    end

    // C: 16x16 blocks of matrices A, B, A, A after two of a third matrix
    /*verilator unroll_disable*/
    for (int extra = 0; extra < 2; extra++) begin
      latency_block("warm", 2, 2, 1, 0);
      latency_block("warm", 2, 2, 1, 0);
      latency_block("seqA1", 2, 0, 1, extra);
      latency_block("seqB2", 2, 1, 1, extra);
      latency_block("seqA3", 2, 0, 1, extra);
      latency_block("seqA4", 2, 0, 1, extra);
    end

    // D: a skip transfer between two blocks of one matrix
    /*verilator unroll_disable*/
    for (int extra = 0; extra < 2; extra++) begin
      latency_block("warm", 2, 0, 1, 0);
      latency_block("warm", 2, 0, 1, 0);
      latency_block("skipB1", 2, 1, 1, extra);
      latency_skip(0);
      latency_block("skipB2", 2, 1, 1, extra);
      latency_block("warm", 2, 0, 1, 0);
      latency_block("warm", 2, 0, 1, 0);
      latency_block("twoskipB1", 2, 1, 1, extra);
      latency_skip(0);
      latency_skip(0);
      latency_block("twoskipB2", 2, 1, 1, extra);
      latency_block("warm", 2, 0, 1, 0);
      latency_block("warm", 2, 0, 1, 0);
      latency_block("adjB1", 2, 1, 1, extra);
      latency_block("adjB2", 2, 1, 1, extra);
    end
  endtask

  initial begin : latency_test
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_finished = 1'b1;
    end
  end
  // Steady runs of K = 1 blocks with a pattern of matrices (run 029)
  task automatic latency_steady(string label, int size, int pattern, int blocks);
    int x;
    int y;
    int per_ctu;
    int comp;
    drain(40000);
    per_ctu = 1 << (2 * (4 - size));
    latency_mark($sformatf("BEGIN %s %0d %0d 1 0", label, size, pattern));
    /*verilator unroll_disable*/
    for (int i = 0; i < blocks; i++) begin
      if (i % per_ctu == 0) begin
        gen.ctu_first = 1'b1;
      end
      case (pattern)
        0: comp = 0;
        1: comp = i % 2;
        2: comp = (i / 2) % 2;
        default: comp = i % 3;
      endcase
      gen.zorder(i % per_ctu, size + 2, x, y);
      gen.send(gen.craft_block(size, comp, x, y, x, y, size + 2, i % per_ctu == 0, 1'b1, FILL_NORMAL, 1, 30, 32, 28, 34));
    end
    wait_sent(200000);
    drain(40000);
    latency_mark("END");
  endtask

  task automatic test_latency_steady();
    set_row(0, 6, 30, 0, 0);
    gen.inter_percent = 0;
    gen.noisy = 1'b0;
    gap_percent = 0;
    gen.row_first = 1'b1;
    /*verilator unroll_disable*/
    for (int size = 0; size < 3; size++) begin
      /*verilator unroll_disable*/
      for (int pattern = 0; pattern < 4; pattern++) begin
        latency_steady("steady", size, pattern, (size == 2) ? 24 : 48);
      end
    end
  endtask

  initial begin : latency_steady_test
    wait (test_started);
    if (test_name == "latency_steady") begin
      test_latency_steady();
      test_finished = 1'b1;
    end
  end
