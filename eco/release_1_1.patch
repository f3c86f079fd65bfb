Release 1.1: refuse configuration writes outside their ranges

The ring node refuses a write to CODEC, SLICE_QP, CHROMA_OFFSET or
CHROMA_TABLE whose value lies outside the range that the specification
states, as it refuses a bad GROUP write. The reference model refuses the
same writes, and the testbench gains the run ranges with the directed cases
of tests/cases/config_ranges.txt and the checks of STATUS, ERRORS and the
resend around core resets. make eco-src applies this patch with patch -p1
to a copy of rtl, model, tb and design.json under build/eco/src.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=ring_reset",
       "+test=malformed",
       "+test=smallblocks",
-      "+test=ties"
+      "+test=ties",
+      "+test=ranges"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/model/qnt_model_check.sv b/model/qnt_model_check.sv
--- a/model/qnt_model_check.sv
+++ b/model/qnt_model_check.sv
@@ -416,6 +416,38 @@
     expect_value("E24 slice QP -4", ring.config_word().slice_qp, -4);
     expect_value("E24 pack", longint'(ring_pack(result.out)), 'h0607_0000_007C);
 
+    // range refusals
+    packet.data = 'h73;
+    result = ring.step(packet, status);
+    expect_value("E25 slice QP -13 refused", result.refused, 1);
+    expect_value("E25 slice QP kept", ring.config_word().slice_qp, -4);
+    packet.data = 52;
+    result = ring.step(packet, status);
+    expect_value("E25 slice QP 52 refused under HEVC", result.refused, 1);
+    packet.addr = 'h05;
+    packet.data = 1;
+    result = ring.step(packet, status);
+    packet.addr = 'h07;
+    packet.data = 52;
+    result = ring.step(packet, status);
+    expect_value("E25 slice QP 52 under VVC", ring.config_word().slice_qp, 52);
+    packet.addr = 'h05;
+    packet.data = 0;
+    result = ring.step(packet, status);
+    expect_value("E25 HEVC refused at slice QP 52", result.refused, 1);
+    packet.addr = 'h08;
+    packet.data = 'hFFFF_ECF4;
+    result = ring.step(packet, status);
+    expect_value("E25 offsets -12 and 12", ring.config_word().cr_offset, 12);
+    packet.data = 'h0D0C;
+    result = ring.step(packet, status);
+    expect_value("E25 Cr 13 refused", result.refused, 1);
+    packet.addr = 'h52;
+    packet.data = 'hF33E3D3C;
+    result = ring.step(packet, status);
+    expect_value("E25 chroma entry -13 refused", result.refused, 1);
+    expect_value("E25 errors", ring.read_register('h02, status), 7);
+
     // report
     $display("model check: %0d checks, %0d failures", checks, failures);
     if (failures != 0) $fatal(1, "model check failed");
diff -ruN a/model/qnt_model_pkg.sv b/model/qnt_model_pkg.sv
--- a/model/qnt_model_pkg.sv
+++ b/model/qnt_model_pkg.sv
@@ -789,6 +789,31 @@
       return word;
     endfunction
 
+    // check a written value against its field ranges
+    // The CODEC register's own value decides the SLICE_QP range, and a switch to
+    // HEVC is refused while SLICE_QP holds a QP that only VVC allows.
+    function bit value_legal(int addr, longint data);
+      int qp;
+      int cb;
+      int cr;
+      qp = model_signed(int'(data), 7);
+      cb = model_signed(int'(data), 5);
+      cr = model_signed(int'(data >> 8), 5);
+      case (addr)
+        'h05: return data[0] || model_signed(slice_qp, 7) <= 51;
+        'h07: return qp >= -12 && (codec || qp <= 51);
+        'h08: return cb >= -12 && cb <= 12 && cr >= -12 && cr <= 12;
+        default: begin
+          if (addr >= 'h40 && addr <= 'h52) begin
+            for (int k = 0; k < 4; k++) begin
+              if (model_signed(int'(data >> (8 * k)), 7) < -12) return 0;
+            end
+          end
+          return 1;
+        end
+      endcase
+    endfunction
+
     // write one register
     function void write_register(int addr, longint data, ring_status_t status, inout ring_result_t result);
       bit config_reg;
@@ -800,6 +825,7 @@
       // apply refusal rules
       if (config_reg && (status.busy || status.core_in_reset)) refused = 1;
       if (addr == 'h06 && (data[31:0] < 3 || data[31:0] > 6)) refused = 1;
+      if (!value_legal(addr, data)) refused = 1;
       if (addr >= 'h10 && addr <= 'h17 && status.bank_pending) refused = 1;
       if (addr != 'h02 && (status.busy || status.core_in_reset)) refused = 1;
       if (!(config_reg || addr == 'h02 || addr == 'h0A || (addr >= 'h10 && addr <= 'h17))) refused = 1;
diff -ruN a/rtl/qnt_ring.sv b/rtl/qnt_ring.sv
--- a/rtl/qnt_ring.sv
+++ b/rtl/qnt_ring.sv
@@ -153,6 +153,31 @@
   assign need_send = ~core_reset_sync & ~cfg_taken_sync;
   assign busy = (state != IDLE) | ack_sync | need_send;
 
+  // configuration registers
+  logic [LAMBDA_W-1:0] lambda_reg;
+  logic                codec_reg;
+  logic [1:0]          group_log2_reg;
+  logic [QP_W-1:0]     slice_qp_reg;
+  logic [4:0]          cb_offset_reg;
+  logic [4:0]          cr_offset_reg;
+  logic [5:0]          weight_addr_reg;
+
+  // check each written value against its range
+  logic slice_qp_legal;
+  logic codec_legal;
+  logic chroma_offset_legal;
+  logic chroma_legal;
+
+  assign slice_qp_legal = ($signed(wdata[6:0]) >= -7'sd12) & (codec_reg | ($signed(wdata[6:0]) <= 7'sd51));
+  assign chroma_offset_legal = ($signed(wdata[4:0]) >= -5'sd12) & ($signed(wdata[4:0]) <= 5'sd12)
+                               & ($signed(wdata[12:8]) >= -5'sd12) & ($signed(wdata[12:8]) <= 5'sd12);
+  assign chroma_legal = ($signed(wdata[6:0]) >= -7'sd12) & ($signed(wdata[14:8]) >= -7'sd12)
+                        & ($signed(wdata[22:16]) >= -7'sd12) & ($signed(wdata[30:24]) >= -7'sd12);
+
+  // A CODEC write that leaves SLICE_QP out of the new codec's range is
+  // refused, so the configuration stays legal after every accepted write.
+  assign codec_legal = wdata[0] | ($signed(slice_qp_reg) <= 7'sd51);
+
   // refuse or accept a write
   logic group_legal;
   logic bank_pending;
@@ -165,18 +190,14 @@
   assign refused = do_write & (~is_writable
                                | (~is_errors & (busy | core_reset_sync))
                                | (is_weight_data & bank_pending)
-                               | (is_group & ~group_legal));
+                               | (is_group & ~group_legal)
+                               | (is_codec & ~codec_legal)
+                               | (is_slice_qp & ~slice_qp_legal)
+                               | (is_chroma_offset & ~chroma_offset_legal)
+                               | (is_chroma & ~chroma_legal));
   assign accepted = do_write & ~refused;
 
   // write the configuration registers
-  logic [LAMBDA_W-1:0] lambda_reg;
-  logic                codec_reg;
-  logic [1:0]          group_log2_reg;
-  logic [QP_W-1:0]     slice_qp_reg;
-  logic [4:0]          cb_offset_reg;
-  logic [4:0]          cr_offset_reg;
-  logic [5:0]          weight_addr_reg;
-
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       lambda_reg <= LAMBDA_W'(32'h100);
diff -ruN a/tb/qnt_tb.sv b/tb/qnt_tb.sv
--- a/tb/qnt_tb.sv
+++ b/tb/qnt_tb.sv
@@ -129,6 +129,7 @@
   `include "qnt_tb_east.svh"
   `include "qnt_tb_tests.svh"
   `include "qnt_tb_ties.svh"
+  `include "qnt_tb_ranges.svh"
   `include "qnt_tb_exceptions.svh"
 
 endmodule
diff -ruN a/tb/qnt_tb_base.svh b/tb/qnt_tb_base.svh
--- a/tb/qnt_tb_base.svh
+++ b/tb/qnt_tb_base.svh
@@ -63,10 +63,12 @@
     ring_rst_n = 1'b0;
   end
 
-  // stop a hung run
+  // stop a hung run, at a limit that a run may extend as it goes
   initial begin : watchdog
     #1;
-    #(timeout_us * 1000.0);
+    while ($realtime < timeout_us * 1000.0) begin
+      #(timeout_us * 1000.0 - $realtime);
+    end
     bench_fail($sformatf("watchdog: run %s passed %0.1f us", test_name, timeout_us));
   end
 
diff -ruN a/tb/qnt_tb_ranges.svh b/tb/qnt_tb_ranges.svh
--- a/tb/qnt_tb_ranges.svh
+++ b/tb/qnt_tb_ranges.svh
@@ -0,0 +1,699 @@
+// Configuration range refusals
+
+  // what each configuration register of the design must read, by address
+  longint range_reads [int];
+
+  // read every configuration register, comparing with the expected values or taking them as new
+  task automatic range_readback(bit compare, string label);
+    int addresses [$];
+    longint value;
+    /*verilator unroll_disable*/
+    for (int address = ADDR_LAMBDA; address <= ADDR_WEIGHT_ADDR; address++) begin
+      addresses.push_back(address);
+    end
+    /*verilator unroll_disable*/
+    for (int word = 0; word < 19; word++) begin
+      addresses.push_back(ADDR_CHROMA_TABLE + word);
+    end
+    /*verilator unroll_disable*/
+    foreach (addresses[i]) begin
+      dut_read(addresses[i], value);
+      if (compare) begin
+        check(value == range_reads[addresses[i]], $sformatf("ranges: %s: register %02h reads %0h, expected %0h", label, addresses[i], value, range_reads[addresses[i]]));
+      end
+      range_reads[addresses[i]] = value;
+    end
+  endtask
+
+  // check ERRORS, STATUS bit 4 and the written register after one write
+  // ERRORS was cleared before the write, so a refusal must leave exactly one.
+  task automatic range_outcome(int address, bit refused, longint read, string label);
+    longint value;
+    dut_read(ADDR_ERRORS, value);
+    check(value == longint'(refused), $sformatf("ranges: %s: ERRORS reads %0d, expected %0d", label, value, refused));
+    dut_read(ADDR_STATUS, value);
+    check(value[4] == refused, $sformatf("ranges: %s: STATUS reads %02h, expected bit 4 at %0d", label, value, refused));
+    if (refused && range_reads.exists(address)) begin
+      check(read == range_reads[address], $sformatf("ranges: %s: the case expects %0h after a refusal, the register held %0h", label, read, range_reads[address]));
+    end
+    dut_read(address, value);
+    check(value == read, $sformatf("ranges: %s: register %02h reads %0h, expected %0h", label, address, value, read));
+    range_reads[address] = value;
+  endtask
+
+  // one write with the crossing idle and ERRORS cleared
+  task automatic range_write(int address, longint value, bit refused, longint read, string label);
+    dut_wait_idle();
+    dut_write(ADDR_ERRORS, 0, 0);
+    dut_write(address, value, refused);
+    range_outcome(address, refused, read, label);
+  endtask
+
+  // the write one ring cycle behind an accepted LAMBDA write, so that it finds the crossing busy
+  task automatic range_busy(int address, longint value, longint read, string label);
+    ring_packet_t returned;
+    longint lambda;
+    dut_wait_idle();
+    dut_write(ADDR_ERRORS, 0, 0);
+    lambda = range_reads[ADDR_LAMBDA] ^ 'h5A5;
+    ring_send(make_packet(dut_position, 1'b0, 1'b1, ADDR_LAMBDA, lambda));
+    ring_send(make_packet(dut_position, 1'b0, 1'b1, address, value));
+    ring_collect(returned);
+    check(returned.executed && !returned.error, $sformatf("ranges: %s: LAMBDA write ahead came back %s", label, packet_text(returned)));
+    ring_collect(returned);
+    check(returned.executed && returned.error, $sformatf("ranges: %s: write into a busy crossing came back %s", label, packet_text(returned)));
+    range_reads[ADDR_LAMBDA] = lambda;
+    dut_wait_idle();
+    range_outcome(address, 1'b1, read, label);
+  endtask
+
+  // the write offered during a ring reset and taken in the first ring cycle after it
+  task automatic range_ring_reset(int address, longint value, bit refused, longint read, string label);
+    ring_packet_t returned;
+    dut_wait_idle();
+    @(posedge ring_clk);
+    #0.9;
+    ring_rst_n = 1'b0;
+    ring_cycles(5);
+    ring_send(make_packet(dut_position, 1'b0, 1'b1, address, value));
+    #0.9;
+    ring_rst_n = 1'b1;
+    ring_collect(returned);
+    check(returned.executed && returned.error == refused, $sformatf("ranges: %s: first write after the ring reset came back %s", label, packet_text(returned)));
+
+    // expect the reset values, which the model checks as they are read
+    range_reads.delete();
+    range_outcome(address, refused, read, label);
+    dut_wait_idle();
+    range_readback(1'b0, label);
+  endtask
+
+  // the write sent as the core leaves a short reset
+  task automatic range_core_reset(int address, longint value, longint read, string label);
+    ring_packet_t returned;
+    dut_wait_idle();
+    dut_write(ADDR_ERRORS, 0, 0);
+    fork
+      core_reset_pulse(6);
+      begin
+        @(negedge rst_n);
+        @(posedge rst_n);
+        ring_send(make_packet(dut_position, 1'b0, 1'b1, address, value));
+      end
+    join
+    ring_collect(returned);
+    check(returned.executed && returned.error, $sformatf("ranges: %s: write as the core left reset came back %s", label, packet_text(returned)));
+    wait_core_out_of_reset();
+    dut_wait_idle();
+    range_outcome(address, 1'b1, read, label);
+  endtask
+
+  // refuse the write until ERRORS saturates, then once more for a busy crossing
+  // Slow the idle core clock while the ring counts, because no transfer runs,
+  // and extend the watchdog by the 262 us that the refusals take.
+  task automatic range_saturate(int address, longint value, string label);
+    ring_packet_t returned;
+    real core_period;
+    int sent;
+    int batch;
+    longint errors;
+    longint lambda;
+    dut_wait_idle();
+    dut_write(ADDR_ERRORS, 0, 0);
+    core_period = period_ns;
+    period_ns = 40.0;
+    timeout_us = timeout_us + 300.0;
+    sent = 0;
+    /*verilator unroll_disable*/
+    while (sent < 'h10000 && !run_over) begin
+      batch = ('h10000 - sent < 1024) ? 'h10000 - sent : 1024;
+      /*verilator unroll_disable*/
+      for (int i = 0; i < batch; i++) begin
+        ring_send(make_packet(dut_position, 1'b0, 1'b1, address, value));
+      end
+      /*verilator unroll_disable*/
+      for (int i = 0; i < batch; i++) begin
+        ring_collect(returned);
+        check(returned.executed && returned.error, $sformatf("ranges: %s: write %0d came back %s", label, sent + i, packet_text(returned)));
+      end
+      sent += batch;
+      if (sent == 'h8000) begin
+        dut_read(ADDR_ERRORS, errors);
+        check(errors == 'h8000, $sformatf("ranges: %s: ERRORS reads %0h after %0d refusals", label, errors, sent));
+      end
+    end
+    period_ns = core_period;
+    note($sformatf("%0d writes refused in a row", sent));
+    dut_read(ADDR_ERRORS, errors);
+    check(errors == 'hFFFF, $sformatf("ranges: %s: ERRORS reads %0h after %0d refusals, expected FFFF", label, errors, sent));
+    dut_read(ADDR_STATUS, errors);
+    check(errors[4] == 1'b1, $sformatf("ranges: %s: STATUS reads %02h at saturation", label, errors));
+
+    // refuse one more for a busy crossing, still without clearing
+    lambda = range_reads[ADDR_LAMBDA] ^ 'h5A5;
+    ring_send(make_packet(dut_position, 1'b0, 1'b1, ADDR_LAMBDA, lambda));
+    ring_send(make_packet(dut_position, 1'b0, 1'b1, address, value));
+    ring_collect(returned);
+    check(returned.executed && !returned.error, $sformatf("ranges: %s: LAMBDA write at saturation came back %s", label, packet_text(returned)));
+    ring_collect(returned);
+    check(returned.executed && returned.error, $sformatf("ranges: %s: write into a busy crossing at saturation came back %s", label, packet_text(returned)));
+    range_reads[ADDR_LAMBDA] = lambda;
+    dut_wait_idle();
+    dut_read(ADDR_ERRORS, errors);
+    check(errors == 'hFFFF, $sformatf("ranges: %s: ERRORS reads %0h after refusals at FFFF", label, errors));
+    dut_read(address, errors);
+    check(errors == range_reads[address], $sformatf("ranges: %s: register %02h reads %0h after the refusals, expected %0h", label, address, errors, range_reads[address]));
+
+    // clear the count
+    dut_write(ADDR_ERRORS, 'hFFFF_FFFF, 0);
+    range_outcome(address, 1'b0, range_reads[address], {label, ", cleared"});
+  endtask
+
+  // read a hop column, dut meaning the design's position
+  function automatic bit range_hop(tb_case_line line, int column, output int hop);
+    longint value;
+    hop = dut_position;
+    if (column < line.words.size() && line.words[column] == "dut") begin
+      return 1'b1;
+    end
+    if (!case_int(line, column, value)) begin
+      return 1'b0;
+    end
+    hop = int'(value);
+    return 1'b1;
+  endfunction
+
+  // one broadcast write, judged in each copy of the column on its own registers
+  task automatic range_broadcast(int address, longint value, bit error, int refusing, longint read, string label);
+    ring_packet_t returned;
+    longint earlier [COLUMN];
+    longint after;
+    dut_wait_idle();
+    ring_exchange(make_packet(0, 1'b1, 1'b1, ADDR_ERRORS, 0), returned);
+    /*verilator unroll_disable*/
+    for (int hop = 0; hop < COLUMN; hop++) begin
+      ring_read(hop, address, earlier[hop]);
+    end
+    ring_exchange(make_packet(0, 1'b1, 1'b1, address, value), returned);
+    check(returned.executed && returned.error == error && returned.data == value, $sformatf("ranges: %s: broadcast came back %s", label, packet_text(returned)));
+    dut_wait_idle();
+    /*verilator unroll_disable*/
+    for (int hop = 0; hop < COLUMN; hop++) begin
+      ring_read(hop, address, after);
+      check(after == (refusing[hop] ? earlier[hop] : read), $sformatf("ranges: %s: copy %0d reads %0h, expected %0h", label, hop, after, refusing[hop] ? earlier[hop] : read));
+      ring_read(hop, ADDR_ERRORS, after);
+      check(after == refusing[hop], $sformatf("ranges: %s: copy %0d ERRORS reads %0d, expected %0d", label, hop, after, refusing[hop]));
+      if (hop == dut_position) begin
+        range_reads[address] = refusing[hop] ? earlier[hop] : read;
+      end
+    end
+  endtask
+
+  // play the range cases
+  task automatic range_cases(string name);
+    tb_case_line lines [$];
+    tb_case_line line;
+    longint values [$];
+    longint outcome [$];
+    longint value;
+    int hop;
+    bit good;
+    int writes;
+    case_load(name, lines);
+    writes = 0;
+    range_readback(1'b0, "start");
+    /*verilator unroll_disable*/
+    foreach (lines[i]) begin
+      if (run_over) begin
+        return;
+      end
+      line = lines[i];
+      case (line.words[0])
+        "note": begin
+          good = 1'b1;
+          note(line.rest(1));
+        end
+        "write", "ring_reset": begin
+          good = line.words.size() >= 7 && case_ints(line, 1, 2, values) && case_separator(line, 3) && case_int(line, 4, value);
+          if (good) begin
+            values.push_back(value);
+            good = case_int(line, 5, value);
+          end
+          if (good && line.words[0] == "write") begin
+            range_write(int'(values[0]), values[1], values[2] != 0, value, line.rest(6));
+          end else if (good) begin
+            range_ring_reset(int'(values[0]), values[1], values[2] != 0, value, line.rest(6));
+          end
+          writes++;
+        end
+        "busy", "core_reset": begin
+          good = line.words.size() >= 6 && case_ints(line, 1, 2, values) && case_separator(line, 3) && case_int(line, 4, value);
+          if (good && line.words[0] == "busy") begin
+            range_busy(int'(values[0]), values[1], value, line.rest(5));
+          end else if (good) begin
+            range_core_reset(int'(values[0]), values[1], value, line.rest(5));
+          end
+          writes++;
+        end
+        "saturate": begin
+          good = line.words.size() >= 5 && case_ints(line, 1, 2, values) && case_separator(line, 3);
+          if (good) begin
+            range_saturate(int'(values[0]), values[1], line.rest(4));
+          end
+        end
+        "readback": begin
+          good = case_columns(line, 1);
+          if (good) begin
+            dut_wait_idle();
+            range_readback(1'b1, $sformatf("read-back at line %0d", line.number));
+          end
+        end
+        "position": begin
+          good = case_columns(line, 2) && case_int(line, 1, value);
+          if (good) begin
+            dut_wait_idle();
+            core_cycles(2);
+            dut_position = int'(value);
+            note($sformatf("design at position %0d of the column", dut_position));
+            dut_wait_idle();
+          end
+        end
+        "copy": begin
+          good = case_columns(line, 4) && range_hop(line, 1, hop) && case_ints(line, 2, 2, values);
+          if (good) begin
+            dut_wait_idle();
+            host_command(HOST_WRITE, hop, int'(values[0]), values[1], 0);
+            if (hop == dut_position) begin
+              dut_wait_idle();
+              dut_read(int'(values[0]), value);
+              range_reads[int'(values[0])] = value;
+            end
+          end
+        end
+        "broadcast": begin
+          good = line.words.size() >= 8 && case_ints(line, 1, 2, values) && case_separator(line, 3) && case_ints(line, 4, 3, outcome);
+          if (good) begin
+            range_broadcast(int'(values[0]), values[1], outcome[0] != 0, int'(outcome[1]), outcome[2], line.rest(7));
+          end
+        end
+        default: begin
+          case_fail(line, $sformatf("unknown command %s", line.words[0]));
+          good = 1'b0;
+        end
+      endcase
+      if (!good) begin
+        if (!run_over) begin
+          case_fail(line, "too few columns, or a column that is not a number");
+        end
+        return;
+      end
+    end
+    note($sformatf("%0d range writes of %s checked", writes, name));
+  endtask
+
+  // packets that came back from one stream, in the order sent
+  ring_packet_t stream_returns [$];
+  int range_handshake_cycles = -1;
+  int range_ready_edge;
+
+  // send packets back to back, so that the design handles one in every ring cycle
+  // Every copy forwards a packet in a fixed time, so packet i of the stream
+  // reaches the design i ring cycles after the first, and a STATUS read in it
+  // shows that cycle.
+  task automatic range_stream(ring_packet_t packets [$]);
+    ring_packet_t returned;
+    stream_returns.delete();
+    /*verilator unroll_disable*/
+    foreach (packets[i]) begin
+      ring_send(packets[i]);
+    end
+    /*verilator unroll_disable*/
+    foreach (packets[i]) begin
+      ring_collect(returned);
+      stream_returns.push_back(returned);
+    end
+  endtask
+
+  // add STATUS reads to a stream
+  function automatic void range_status_reads(ref ring_packet_t packets [$], input int count);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < count; i++) begin
+      packets.push_back(make_packet(dut_position, 1'b0, 1'b0, ADDR_STATUS, 0));
+    end
+  endfunction
+
+  // count the STATUS reads from one index on that show bit 3 set, up to the first clear one
+  function automatic int range_busy_run(int first);
+    int count;
+    count = 0;
+    /*verilator unroll_disable*/
+    for (int i = first; i < stream_returns.size(); i++) begin
+      if (!stream_returns[i].data[3]) begin
+        return count;
+      end
+      count++;
+    end
+    return -1;
+  endfunction
+
+  // note the first ring edge, counted from the stream's first packet, at which coef_ready is back after the reset
+  task automatic range_watch_ready(int edges);
+    bit dropped;
+    range_ready_edge = -1;
+    dropped = 1'b0;
+    @(dut_capture_event);
+    /*verilator unroll_disable*/
+    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
+      @(posedge ring_clk);
+      if (coef_ready !== 1'b1) begin
+        dropped = 1'b1;
+      end else if (dropped && range_ready_edge < 0) begin
+        range_ready_edge = edge_index;
+      end
+    end
+  endtask
+
+  // measure how long one configuration write keeps STATUS bit 3 set
+  task automatic range_measure_handshake();
+    ring_packet_t packets [$];
+    longint lambda;
+    dut_wait_idle();
+    dut_read(ADDR_LAMBDA, lambda);
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ADDR_LAMBDA, lambda ^ 'h5A5));
+    range_status_reads(packets, 16);
+    range_stream(packets);
+    check(stream_returns[0].executed && !stream_returns[0].error, $sformatf("ranges: plain handshake: LAMBDA write came back %s", packet_text(stream_returns[0])));
+    range_handshake_cycles = range_busy_run(1);
+    check(range_handshake_cycles > 0, $sformatf("ranges: plain handshake: STATUS bit 3 set for %0d ring cycles after a LAMBDA write (-1: still set after 16)", range_handshake_cycles));
+    note($sformatf("plain handshake: one configuration write keeps STATUS bit 3 set for %0d ring cycles", range_handshake_cycles));
+  endtask
+
+  // an ERRORS write with STATUS bit 3 set is accepted and clears the count
+  task automatic range_errors_while_busy();
+    ring_packet_t packets [$];
+    longint lambda;
+    longint value;
+    string label;
+    label = "ranges: ERRORS write into a busy crossing";
+    note("ERRORS write into a busy crossing");
+
+    // leave one refusal to clear
+    dut_wait_idle();
+    dut_write(ADDR_ERRORS, 0, 0);
+    dut_write(ADDR_ID, 0, 1);
+    dut_read(ADDR_LAMBDA, lambda);
+
+    // write ERRORS one ring cycle behind an accepted LAMBDA write, with STATUS read on each side
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ADDR_LAMBDA, lambda ^ 'h0F0));
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b0, ADDR_STATUS, 0));
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ADDR_ERRORS, 'h0000_8001));
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b0, ADDR_STATUS, 0));
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b0, ADDR_ERRORS, 0));
+    range_stream(packets);
+    check(stream_returns[0].executed && !stream_returns[0].error, $sformatf("%s: LAMBDA write ahead came back %s", label, packet_text(stream_returns[0])));
+    check(stream_returns[1].data[4:3] == 2'b11, $sformatf("%s: STATUS reads %02h ahead of the ERRORS write, expected bits 3 and 4 set", label, stream_returns[1].data));
+    check(stream_returns[2].executed && !stream_returns[2].error, $sformatf("%s: ERRORS write came back %s, expected no error", label, packet_text(stream_returns[2])));
+    check(stream_returns[3].data[4:3] == 2'b01, $sformatf("%s: STATUS reads %02h behind the ERRORS write, expected bit 3 set and bit 4 clear", label, stream_returns[3].data));
+    check(stream_returns[4].data == 0, $sformatf("%s: ERRORS reads %0d in the busy crossing, expected 0", label, stream_returns[4].data));
+
+    // check the count and bit 4 once the crossing is idle
+    dut_wait_idle();
+    dut_read(ADDR_ERRORS, value);
+    check(value == 0, $sformatf("%s: ERRORS reads %0d afterwards, expected 0", label, value));
+    dut_read(ADDR_STATUS, value);
+    check(value[4] == 1'b0, $sformatf("%s: STATUS reads %02h afterwards, expected bit 4 clear", label, value));
+  endtask
+
+  // STATUS read in every ring cycle through a core reset held for 40 ring cycles
+  // The reset starts three ring cycles after a LAMBDA write, while its
+  // handshake is under way. A WEIGHT_ADDR write and a SLICE_QP write in range
+  // go to the design in the middle of the reset.
+  task automatic range_status_core_reset();
+    ring_packet_t packets [$];
+    longint lambda;
+    longint weight_addr;
+    longint value;
+    int weight_index;
+    int config_index;
+    int reset_first;
+    int reset_last;
+    int quiet;
+    int busy_run;
+    int cleared;
+    string label;
+    label = "ranges: core reset held 40 ring cycles";
+    note("STATUS in every ring cycle through a core reset held for 40 ring cycles");
+    dut_wait_idle();
+    dut_write(ADDR_ERRORS, 0, 0);
+    dut_read(ADDR_LAMBDA, lambda);
+    dut_read(ADDR_WEIGHT_ADDR, weight_addr);
+
+    // build the stream: the write, reads, the two writes in the reset, reads past the release
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ADDR_LAMBDA, lambda ^ 'h33));
+    range_status_reads(packets, 19);
+    weight_index = packets.size();
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ADDR_WEIGHT_ADDR, weight_addr ^ 'h15));
+    range_status_reads(packets, 1);
+    config_index = packets.size();
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ADDR_SLICE_QP, 45));
+    range_status_reads(packets, 50);
+
+    // hold rst_n low from three ring cycles after the LAMBDA write is taken
+    fork
+      begin
+        @(dut_capture_event);
+        ring_cycles(3);
+        #1.0;
+        rst_n = 1'b0;
+        ring_cycles(40);
+        #1.0;
+        rst_n = 1'b1;
+      end
+      range_watch_ready(packets.size() + 4);
+      range_stream(packets);
+    join
+    wait_core_out_of_reset();
+    check(stream_returns[0].executed && !stream_returns[0].error, $sformatf("%s: LAMBDA write ahead came back %s", label, packet_text(stream_returns[0])));
+
+    // find the reads with bit 2 set
+    reset_first = -1;
+    reset_last = -1;
+    /*verilator unroll_disable*/
+    foreach (stream_returns[i]) begin
+      if (!stream_returns[i].write && stream_returns[i].data[2] && reset_first < 0) begin
+        reset_first = i;
+      end
+    end
+    if (reset_first < 0) begin
+      mismatch($sformatf("%s: STATUS bit 2 never set", label));
+      return;
+    end
+    reset_last = reset_first;
+    /*verilator unroll_disable*/
+    while (reset_last + 1 < stream_returns.size() && (stream_returns[reset_last + 1].write || stream_returns[reset_last + 1].data[2])) begin
+      reset_last++;
+    end
+    check(reset_last - reset_first + 1 >= 20, $sformatf("%s: STATUS bit 2 set in %0d reads in a row, expected at least 20", label, reset_last - reset_first + 1));
+
+    // expect bit 3 clear in the reset once the LAMBDA handshake has ended
+    quiet = -1;
+    /*verilator unroll_disable*/
+    for (int i = reset_first; i <= reset_last; i++) begin
+      if (quiet < 0 && !stream_returns[i].write && !stream_returns[i].data[3]) begin
+        quiet = i;
+      end
+      if (quiet >= 0 && !stream_returns[i].write) begin
+        check(stream_returns[i].data[3:2] == 2'b01, $sformatf("%s: STATUS reads %02h at read %0d in the reset, expected bit 2 set and bit 3 clear", label, stream_returns[i].data, i));
+      end
+    end
+    check(quiet >= 0 && quiet - reset_first <= range_handshake_cycles, $sformatf("%s: STATUS bit 3 still set %0d reads after bit 2 rose, expected clear within the %0d of one handshake", label, (quiet < 0) ? reset_last - reset_first + 1 : quiet - reset_first, range_handshake_cycles));
+
+    // expect both writes in the reset refused with bit 2 alone set around them
+    check(weight_index > quiet && config_index < reset_last && quiet >= 0, $sformatf("%s: the writes at reads %0d and %0d are not inside the quiet part of the reset, %0d to %0d", label, weight_index, config_index, quiet, reset_last));
+    check(stream_returns[weight_index].executed && stream_returns[weight_index].error, $sformatf("%s: WEIGHT_ADDR write in the reset came back %s, expected refused", label, packet_text(stream_returns[weight_index])));
+    check(stream_returns[config_index].executed && stream_returns[config_index].error, $sformatf("%s: SLICE_QP write in the reset came back %s, expected refused", label, packet_text(stream_returns[config_index])));
+    check(stream_returns[weight_index - 1].data[4:2] == 3'b001, $sformatf("%s: STATUS reads %02h before the writes in the reset, expected bit 2 set and bits 3 and 4 clear", label, stream_returns[weight_index - 1].data));
+    check(stream_returns[config_index - 1].data[4:2] == 3'b101, $sformatf("%s: STATUS reads %02h between the writes in the reset, expected bits 2 and 4 set and bit 3 clear", label, stream_returns[config_index - 1].data));
+    check(stream_returns[config_index + 1].data[4:2] == 3'b101, $sformatf("%s: STATUS reads %02h after the writes in the reset, expected bits 2 and 4 set and bit 3 clear", label, stream_returns[config_index + 1].data));
+
+    // expect bit 3 set from the read in which bit 2 clears until the core has its configuration
+    if (reset_last + 1 >= stream_returns.size()) begin
+      mismatch($sformatf("%s: STATUS bit 2 still set at the last read", label));
+      return;
+    end
+    busy_run = range_busy_run(reset_last + 1);
+    check(busy_run > 0, $sformatf("%s: STATUS reads %02h in the cycle in which bit 2 cleared, expected bit 3 set", label, stream_returns[reset_last + 1].data));
+    if (busy_run < 0) begin
+      mismatch($sformatf("%s: STATUS bit 3 still set at the last read, %0d reads after bit 2 cleared", label, stream_returns.size() - reset_last - 1));
+      return;
+    end
+    cleared = reset_last + 1 + busy_run;
+    check(range_ready_edge >= 0 && range_ready_edge <= cleared + 1, $sformatf("%s: STATUS bit 3 cleared at read %0d, before the core took its configuration (coef_ready back at ring edge %0d)", label, cleared, range_ready_edge));
+    /*verilator unroll_disable*/
+    for (int i = reset_last + 1; i < stream_returns.size(); i++) begin
+      check(stream_returns[i].data[2] == 1'b0 && (i < cleared || stream_returns[i].data[3] == 1'b0), $sformatf("%s: STATUS reads %02h at read %0d, after bit 2 had cleared at read %0d and bit 3 at read %0d", label, stream_returns[i].data, i, reset_last + 1, cleared));
+    end
+    note($sformatf("bit 2 set for %0d ring cycles, bit 3 clear from %0d cycles after bit 2 rose, then set for %0d cycles from the release until the configuration was taken", reset_last - reset_first + 1, quiet - reset_first, busy_run));
+
+    // count both refusals, then write once both bits are clear
+    dut_read(ADDR_ERRORS, value);
+    check(value == 2, $sformatf("%s: ERRORS reads %0d after two writes in the reset, expected 2", label, value));
+    dut_read(ADDR_WEIGHT_ADDR, value);
+    check(value == weight_addr, $sformatf("%s: WEIGHT_ADDR reads %0d after the refused write, expected %0d", label, value, weight_addr));
+    packets.delete();
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ADDR_SLICE_QP, 45));
+    range_stream(packets);
+    check(stream_returns[0].executed && !stream_returns[0].error, $sformatf("%s: SLICE_QP write after bits 2 and 3 cleared came back %s, expected accepted", label, packet_text(stream_returns[0])));
+    dut_read(ADDR_SLICE_QP, value);
+    check(value == 45, $sformatf("%s: SLICE_QP reads %0d after the write, expected 45", label, value));
+    dut_wait_idle();
+    dut_write(ADDR_ERRORS, 0, 0);
+  endtask
+
+  // a two-cycle core reset under a weight-word request, then a row-start skip on the configuration sent again
+  task automatic range_weight_request_reset();
+    ring_packet_t packets [$];
+    longint value;
+    int busy_run;
+    int bound;
+    int waited;
+    bit record_seen;
+    logic [6:0] record_qp;
+    logic record_error;
+    tb_block block;
+    int unsigned generator_state;
+    string label;
+    label = "ranges: short core reset under a weight request";
+    note("two-cycle core reset while a weight-word request is up");
+
+    // Select the bank that the core reads, so that the weight word is not
+    // refused for a bank change and the core's bank stays put in the reset.
+    dut_wait_idle();
+    dut_read(ADDR_STATUS, value);
+    dut_set(ADDR_BANK, value[0]);
+    dut_read(ADDR_STATUS, value);
+    check(value[1] == 1'b0, $sformatf("%s: STATUS reads %02h before the weight word, expected no bank change pending", label, value));
+
+    // set a codec and slice QP that only a configuration sent again can bring back
+    dut_set(ADDR_CODEC, 1);
+    dut_set(ADDR_SLICE_QP, 57);
+
+    // write word 63, which no block reads, up to its last sub-word
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ADDR_WEIGHT_ADDR, 63));
+    /*verilator unroll_disable*/
+    for (int sub = 0; sub < 7; sub++) begin
+      packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ADDR_WEIGHT_DATA + sub, 'h1111_1111 * sub));
+    end
+    range_stream(packets);
+    /*verilator unroll_disable*/
+    foreach (stream_returns[i]) begin
+      check(stream_returns[i].executed && !stream_returns[i].error, $sformatf("%s: weight write %0d came back %s", label, i, packet_text(stream_returns[i])));
+    end
+
+    // Drop rst_n for two core cycles just under a core period before the
+    // request rises. The core's reset then covers the request's arrival, so
+    // the core never sees it low and never answers, and the pulse ends
+    // between two ring edges, so the ring domain never sees the reset.
+    packets.delete();
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ADDR_WEIGHT_DATA + 7, 'h7777_7777));
+    range_status_reads(packets, 40);
+    fork
+      begin
+        @(dut_capture_event);
+        ring_cycles(2);
+        #(ring_period_ns - 0.9);
+        core_reset_pulse(2);
+      end
+      range_stream(packets);
+    join
+    wait_core_out_of_reset();
+    check(stream_returns[0].executed && !stream_returns[0].error, $sformatf("%s: last sub-word came back %s", label, packet_text(stream_returns[0])));
+    /*verilator unroll_disable*/
+    foreach (stream_returns[i]) begin
+      if (i > 0) begin
+        check(!stream_returns[i].data[2], $sformatf("%s: STATUS reads %02h at read %0d, the reset was to pass unseen", label, stream_returns[i].data, i));
+      end
+    end
+
+    // Bound bit 3 by the word's LOAD and ARM cycles, the 16-cycle time-out,
+    // RELEASE and the IDLE cycle that starts the resend, and one handshake.
+    // Nothing ends this request before its time-out, so bit 3 lasts at least
+    // LOAD, ARM and the 16 cycles.
+    busy_run = range_busy_run(1);
+    bound = 2 + 16 + 2 + range_handshake_cycles;
+    check(busy_run >= 0 && busy_run <= bound, $sformatf("%s: STATUS bit 3 set for %0d ring cycles after the last sub-word (-1: past the %0d reads), expected at most %0d", label, busy_run, stream_returns.size() - 1, bound));
+    check(busy_run < 0 || busy_run >= 2 + 16, $sformatf("%s: STATUS bit 3 set for only %0d ring cycles, so the request ended before its 16-cycle time-out", label, busy_run));
+    /*verilator unroll_disable*/
+    for (int i = 1 + busy_run; busy_run >= 0 && i < stream_returns.size(); i++) begin
+      check(stream_returns[i].data[3:2] == 2'b00, $sformatf("%s: STATUS reads %02h at read %0d, after bit 3 had cleared", label, stream_returns[i].data, i));
+    end
+    note($sformatf("bit 3 set for %0d ring cycles after the last sub-word, bound %0d", busy_run, bound));
+
+    // expect the slice QP written before the reset in a row-start skip's record
+    dut_wait_idle();
+    record_seen = 1'b0;
+    record_qp = '0;
+    record_error = 1'b0;
+
+    // Restore the generator's state after drawing the skip, so that the rows
+    // that follow are the ones that this run played before these checks.
+    generator_state = gen.state;
+    gen.row_first = 1'b1;
+    gen.ctu_first = 1'b1;
+    gen.row_above_avail = 1'b0;
+    block = gen.new_skip(0, 0, 15, 15, 1'b1);
+    gen.state = generator_state;
+    fork
+      begin
+        waited = 0;
+        while (!record_seen && waited < 20000) begin
+          @(posedge clk);
+          waited++;
+          if (res_valid === 1'b1) begin
+            record_seen = 1'b1;
+            record_qp = res_qp;
+            record_error = res_error;
+          end
+        end
+      end
+      begin
+        gen.send(block);
+        drain(40000);
+      end
+    join
+    check(record_seen && !record_error && record_qp == 7'd57, $sformatf("%s: row-start skip after the reset gave a record %0d with QP %0d and error %0d, expected QP 57 from the configuration sent again", label, record_seen, $signed(record_qp), record_error));
+
+    // select the loaded bank again for the rows that follow
+    dut_set(ADDR_BANK, 1);
+  endtask
+
+  // writes at the ends of every range, checks of the crossing around core resets, then blocks on a configuration at the ends
+  task automatic test_ranges();
+    range_cases("config_ranges.txt");
+    range_measure_handshake();
+    range_errors_while_busy();
+    range_status_core_reset();
+    range_weight_request_reset();
+    note("blocks on VVC QP 63 with chroma offsets at the range ends");
+    set_row(1, 4, 63, 12, -12);
+    gen.chroma = 1'b1;
+    gen.noisy = 1'b0;
+    gen.min_cu_log2 = 3;
+    gen.qp_center = 56;
+    gen.qp_spread = 8;
+    gen.emit_row(1, 63, 1'b1);
+    wait_sent(200000);
+    note("blocks on HEVC QP -12");
+    set_row(0, 3, -12, -12, 12);
+    gen.qp_center = -6;
+    gen.emit_row(1, -12, 1'b1);
+    drain(40000);
+  endtask
+
+  initial begin : ranges_test
+    wait (test_started);
+    if (test_name == "ranges") begin
+      test_ranges();
+      test_finished = 1'b1;
+    end
+  end
diff -ruN a/tb/qnt_tb_tests.svh b/tb/qnt_tb_tests.svh
--- a/tb/qnt_tb_tests.svh
+++ b/tb/qnt_tb_tests.svh
@@ -55,13 +55,21 @@
   // write the row settings that differ from the design's
   task automatic set_row(int codec, int group_log2, int slice_qp, int cb_offset, int cr_offset);
     longint offsets;
+
+    // Write SLICE_QP ahead of a switch to HEVC and behind a switch to VVC,
+    // because each write is refused when it leaves a QP that the codec does not allow.
+    if (codec == 0) begin
+      dut_set(ADDR_SLICE_QP, slice_qp & 'h7F);
+    end
     if (int'(dut_registers.codec) != codec) begin
       dut_set(ADDR_CODEC, codec);
     end
     if (dut_registers.group_log2 != group_log2) begin
       dut_set(ADDR_GROUP, group_log2);
     end
-    dut_set(ADDR_SLICE_QP, slice_qp & 'h7F);
+    if (codec != 0) begin
+      dut_set(ADDR_SLICE_QP, slice_qp & 'h7F);
+    end
     offsets = (cb_offset & 'h1F) | ((cr_offset & 'h1F) << 8);
     dut_set(ADDR_CHROMA_OFFSET, offsets);
     gen.group_log2 = group_log2;
@@ -1462,7 +1470,7 @@
       bench_start(flat_bank);
     end
     case (test_name)
-      "workload", "mixed", "qp", "bank", "ring", "core_reset", "ring_reset", "malformed", "smallblocks", "ties": test_started = 1'b1;
+      "workload", "mixed", "qp", "bank", "ring", "core_reset", "ring_reset", "malformed", "smallblocks", "ties", "ranges": test_started = 1'b1;
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
     wait (test_finished);
