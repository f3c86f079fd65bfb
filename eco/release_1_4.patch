Release 1.4: ERROR_ADDR

A read-only register ERROR_ADDR at ring address 0x03 holds the register
address of the first write that the copy refused since its sticky error bit
was last clear, and reads 0 while that bit is clear. The register loads the
packet's address in every ring cycle in which the sticky bit is clear and
holds from the edge at which a refusal sets it, so that spare flip-flops
whose scan select is the load enable can build it in metal. A write to 0x03
stays refused. The revision field becomes 0x14. The reference model gains
the register, the ring run expects the address that its own refusals leave
there, and the testbench gains the run error_addr. make applies this patch
with patch -p1 after release 1.3's, to a copy under build/eco14/src.

diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 01:49:18.503644323 +0000
+++ b/design.json	2026-12-23 01:49:33.200770669 +0000
@@ -74,7 +74,8 @@
       "+test=malformed",
       "+test=smallblocks",
       "+test=ties",
-      "+test=ranges"
+      "+test=ranges",
+      "+test=error_addr"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/model/qnt_model_check.sv b/model/qnt_model_check.sv
--- a/model/qnt_model_check.sv	2026-12-23 01:49:18.504204632 +0000
+++ b/model/qnt_model_check.sv	2026-12-23 01:49:26.295651063 +0000
@@ -362,7 +362,7 @@
     packet = '{default: 0};
     packet.valid = 1;
     result = ring.step(packet, status);
-    expect_value("E21 read ID data", result.out.data, 'h514E5413);
+    expect_value("E21 read ID data", result.out.data, 'h514E5414);
     expect_value("E21 read ID executed", result.out.executed, 1);
     packet.hop = 3;
     result = ring.step(packet, status);
@@ -448,6 +448,41 @@
     expect_value("E25 chroma entry -13 refused", result.refused, 1);
     expect_value("E25 errors", ring.read_register('h02, status), 7);
 
+    // address of the first refusal
+    expect_value("E26 first refusal at 10", ring.read_register('h03, status), 'h10);
+    packet.addr = 'h03;
+    packet.data = 'hFF;
+    result = ring.step(packet, status);
+    expect_value("E26 write to 03 refused", result.refused, 1);
+    expect_value("E26 later refusal ignored", ring.read_register('h03, status), 'h10);
+    packet.addr = 'h02;
+    packet.data = 0;
+    result = ring.step(packet, status);
+    expect_value("E26 cleared with ERRORS", ring.read_register('h03, status), 0);
+    packet.write = 0;
+    packet.broadcast = 1;
+    result = ring.step(packet, status);
+    expect_value("E26 broadcast read error", result.out.error, 1);
+    expect_value("E26 broadcast read not recorded", ring.read_register('h03, status), 0);
+    packet.broadcast = 0;
+    packet.addr = 'hC0;
+    result = ring.step(packet, status);
+    expect_value("E26 unused read not recorded", ring.read_register('h03, status), 0);
+    packet.write = 1;
+    packet.addr = 'h03;
+    result = ring.step(packet, status);
+    packet.addr = 'h04;
+    packet.data = 'h200;
+    status.busy = 1;
+    result = ring.step(packet, status);
+    status.busy = 0;
+    packet.write = 0;
+    packet.addr = 'h03;
+    result = ring.step(packet, status);
+    expect_value("E26 write to 03 recorded", result.out.data, 'h03);
+    ring.reset();
+    expect_value("E26 ring reset", ring.read_register('h03, status), 0);
+
     // report
     $display("model check: %0d checks, %0d failures", checks, failures);
     if (failures != 0) $fatal(1, "model check failed");
diff -ruN a/model/qnt_model_pkg.sv b/model/qnt_model_pkg.sv
--- a/model/qnt_model_pkg.sv	2026-12-23 01:49:18.504641019 +0000
+++ b/model/qnt_model_pkg.sv	2026-12-23 01:49:26.295337496 +0000
@@ -702,6 +702,7 @@
   class qnt_ring_model;
     int errors;
     bit sticky;
+    int error_addr;
     longint lambda;
     bit codec;
     int group_log2;
@@ -723,6 +724,7 @@
     function void reset();
       errors = 0;
       sticky = 0;
+      error_addr = 0;
       lambda = 'h100;
       codec = 0;
       group_log2 = 3;
@@ -747,9 +749,10 @@
       slice_bits = slice_qp & 127;
       offset_bits = chroma_offset & 'h1F1F;
       case (addr)
-        'h00: return 'h514E5413;
+        'h00: return 'h514E5414;
         'h01: return (longint'(sticky) << 4) | (longint'(status.busy) << 3) | (longint'(status.core_in_reset) << 2) | (longint'(status.bank_pending) << 1) | longint'(status.core_bank);
         'h02: return longint'(errors);
+        'h03: return sticky ? longint'(error_addr) : 0;
         'h04: return lambda;
         'h05: return longint'(codec);
         'h06: return longint'(group_log2);
@@ -830,9 +833,10 @@
       if (addr != 'h02 && (status.busy || status.core_in_reset)) refused = 1;
       if (!(config_reg || addr == 'h02 || addr == 'h0A || (addr >= 'h10 && addr <= 'h17))) refused = 1;
 
-      // count a refusal
+      // count a refusal, keeping the address of the first since the sticky bit was clear
       if (refused) begin
         result.refused = 1;
+        if (!sticky) error_addr = addr & 'hFF;
         sticky = 1;
         if (errors < 65535) errors++;
         return;
diff -ruN a/rtl/qnt_pkg.sv b/rtl/qnt_pkg.sv
--- a/rtl/qnt_pkg.sv	2026-12-23 01:49:18.505041488 +0000
+++ b/rtl/qnt_pkg.sv	2026-12-23 01:49:21.807158284 +0000
@@ -26,6 +26,7 @@
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_STATUS = 8'h01;
   localparam logic [7:0] REG_ERRORS = 8'h02;
+  localparam logic [7:0] REG_ERROR_ADDR = 8'h03;
   localparam logic [7:0] REG_LAMBDA = 8'h04;
   localparam logic [7:0] REG_CODEC = 8'h05;
   localparam logic [7:0] REG_GROUP = 8'h06;
@@ -36,7 +37,7 @@
   localparam logic [7:0] REG_WEIGHT_DATA = 8'h10;
   localparam logic [7:0] REG_CHROMA_TABLE = 8'h40;
   localparam logic [31:0] BLOCK_ID = 32'h514E_5401;
-  localparam logic [7:0] REVISION = 8'h13;
+  localparam logic [7:0] REVISION = 8'h14;
 
   localparam int CHROMA_ENTRIES = 76;
   localparam int CHROMA_WORDS = 19;
diff -ruN a/rtl/qnt_ring.sv b/rtl/qnt_ring.sv
--- a/rtl/qnt_ring.sv	2026-12-23 01:49:18.505329177 +0000
+++ b/rtl/qnt_ring.sv	2026-12-23 01:49:21.807364330 +0000
@@ -110,6 +110,7 @@
   logic       is_id;
   logic       is_status;
   logic       is_errors;
+  logic       is_error_addr;
   logic       is_lambda;
   logic       is_codec;
   logic       is_group;
@@ -128,6 +129,7 @@
   assign is_id = addr == REG_ID;
   assign is_status = addr == REG_STATUS;
   assign is_errors = addr == REG_ERRORS;
+  assign is_error_addr = addr == REG_ERROR_ADDR;
   assign is_lambda = addr == REG_LAMBDA;
   assign is_codec = addr == REG_CODEC;
   assign is_group = addr == REG_GROUP;
@@ -272,6 +274,13 @@
     end
   end
 
+  // address of the first refused write since the sticky bit was last clear
+  logic [7:0] error_addr_q;
+
+  always_ff @(posedge ring_clk) begin
+    if (!sticky_error) error_addr_q <= addr;
+  end
+
   // revision field of ID, from tie cells that a metal-only change can swap
   logic [7:0] revision;
 
@@ -294,6 +303,7 @@
     if (is_id) read_data = {BLOCK_ID[31:8], revision};
     if (is_status) read_data = status;
     if (is_errors) read_data = {16'd0, error_count};
+    if (is_error_addr) read_data = sticky_error ? {24'd0, error_addr_q} : 32'd0;
     if (is_lambda) read_data = 32'(lambda_reg);
     if (is_codec) read_data = 32'(codec_reg);
     if (is_group) read_data = 32'(group_log2_reg) + 32'd3;
diff -ruN a/tb/qnt_tb.sv b/tb/qnt_tb.sv
--- a/tb/qnt_tb.sv	2026-12-23 01:49:18.500701384 +0000
+++ b/tb/qnt_tb.sv	2026-12-23 01:49:33.200366373 +0000
@@ -130,6 +130,7 @@
   `include "qnt_tb_tests.svh"
   `include "qnt_tb_ties.svh"
   `include "qnt_tb_ranges.svh"
+  `include "qnt_tb_error_addr.svh"
   `include "qnt_tb_exceptions.svh"
 
 endmodule
diff -ruN a/tb/qnt_tb_error_addr.svh b/tb/qnt_tb_error_addr.svh
--- a/tb/qnt_tb_error_addr.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/qnt_tb_error_addr.svh	2026-12-23 01:52:35.808583591 +0000
@@ -0,0 +1,318 @@
+// Address of the first refused write
+
+  // two addresses that no write may reach, together setting and clearing every address bit
+  localparam int ERROR_LOW = 'h3F;
+  localparam int ERROR_HIGH = 'hC0;
+
+  // read ERROR_ADDR of the copy at a hop count and compare
+  task automatic error_addr_expect(int hop, longint expected, string label);
+    longint value;
+    ring_read(hop, ADDR_ERROR_ADDR, value);
+    check(value == expected, $sformatf("error_addr: %s: ERROR_ADDR at hop %0d reads %0h, expected %0h", label, hop, value, expected));
+  endtask
+
+  // clear ERRORS and the sticky bit of the design
+  task automatic error_addr_clear();
+    dut_wait_idle();
+    dut_write(ADDR_ERRORS, 0, 0);
+  endtask
+
+  // check ERRORS and STATUS bit 4 of the design
+  task automatic error_addr_count(longint errors, string label);
+    longint value;
+    dut_read(ADDR_ERRORS, value);
+    check(value == errors, $sformatf("error_addr: %s: ERRORS reads %0d, expected %0d", label, value, errors));
+    dut_read(ADDR_STATUS, value);
+    check(value[4] == (errors != 0), $sformatf("error_addr: %s: STATUS reads %02h, expected bit 4 at %0d", label, value, errors != 0));
+  endtask
+
+  // add pairs of ERROR_ADDR and STATUS reads to a stream
+  function automatic void error_addr_pairs(ref ring_packet_t packets [$], input int count);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < count; i++) begin
+      packets.push_back(make_packet(dut_position, 1'b0, 1'b0, ADDR_ERROR_ADDR, 0));
+      packets.push_back(make_packet(dut_position, 1'b0, 1'b0, ADDR_STATUS, 0));
+    end
+  endfunction
+
+  // first refusal kept, later ones ignored, reads that are not refusals
+  task automatic error_addr_capture();
+    ring_packet_t packets [$];
+    longint value;
+    note("reads after reset and of unused addresses");
+    error_addr_count(0, "after reset");
+    error_addr_expect(dut_position, 0, "after reset");
+    dut_read(ERROR_LOW, value);
+    dut_read(ERROR_HIGH, value);
+    error_addr_expect(dut_position, 0, "after reads of unused addresses");
+    error_addr_count(0, "after reads of unused addresses");
+
+    note("first refusal kept, two later ones ignored");
+    dut_write(ERROR_HIGH, 'h1234, 1);
+    error_addr_expect(dut_position, ERROR_HIGH, "first refusal");
+    dut_write(ERROR_LOW, 'h1, 1);
+    dut_write(ADDR_GROUP, 7, 1);
+    error_addr_expect(dut_position, ERROR_HIGH, "two later refusals");
+    error_addr_count(3, "three refusals");
+
+    note("ERRORS write, then a refusal");
+    error_addr_clear();
+    error_addr_expect(dut_position, 0, "after the ERRORS write");
+    dut_write(ERROR_LOW, 'h1, 1);
+    error_addr_expect(dut_position, ERROR_LOW, "first refusal after the ERRORS write");
+
+    // Send the clear, the refusals and the reads back to back, so that each
+    // read falls in the ring cycle right after the packet ahead of it.
+    note("ERRORS write, refusals and reads back to back");
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b0, ADDR_ERROR_ADDR, 0));
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ADDR_ERRORS, 0));
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b0, ADDR_ERROR_ADDR, 0));
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ADDR_GROUP, 7));
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b0, ADDR_ERROR_ADDR, 0));
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ERROR_HIGH, 0));
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b0, ADDR_ERROR_ADDR, 0));
+    range_stream(packets);
+    check(stream_returns[0].data == ERROR_LOW, $sformatf("error_addr: back to back: read before the clear came back %s, expected %0h", packet_text(stream_returns[0]), ERROR_LOW));
+    check(!stream_returns[1].error, $sformatf("error_addr: back to back: ERRORS write came back %s", packet_text(stream_returns[1])));
+    check(stream_returns[2].data == 0, $sformatf("error_addr: back to back: read after the clear came back %s, expected 0", packet_text(stream_returns[2])));
+    check(stream_returns[3].error && stream_returns[5].error, $sformatf("error_addr: back to back: refused writes came back %s and %s", packet_text(stream_returns[3]), packet_text(stream_returns[5])));
+    check(stream_returns[4].data == ADDR_GROUP && stream_returns[6].data == ADDR_GROUP, $sformatf("error_addr: back to back: reads after the refusals came back %s and %s, expected %0h", packet_text(stream_returns[4]), packet_text(stream_returns[6]), ADDR_GROUP));
+    error_addr_count(2, "back to back");
+  endtask
+
+  // writes to ERROR_ADDR itself, which stay refused
+  task automatic error_addr_writes();
+    note("write to ERROR_ADDR as the first refusal");
+    error_addr_clear();
+    dut_write(ADDR_ERROR_ADDR, 'hFF, 1);
+    error_addr_expect(dut_position, ADDR_ERROR_ADDR, "write to ERROR_ADDR");
+    error_addr_count(1, "write to ERROR_ADDR");
+
+    note("write to ERROR_ADDR behind another refusal");
+    error_addr_clear();
+    dut_write(ERROR_LOW, 'h0, 1);
+    dut_write(ADDR_ERROR_ADDR, 'h0, 1);
+    error_addr_expect(dut_position, ERROR_LOW, "write to ERROR_ADDR behind another refusal");
+    error_addr_count(2, "write to ERROR_ADDR behind another refusal");
+  endtask
+
+  // refusals in other copies, broadcast writes judged in each copy, broadcast reads
+  task automatic error_addr_column();
+    ring_packet_t returned;
+    ring_packet_t first;
+    longint value;
+    int other;
+    dut_wait_idle();
+    core_cycles(2);
+    dut_position = 3;
+    other = 5;
+    note($sformatf("design at position %0d of the column", dut_position));
+    dut_wait_idle();
+
+    // clear every copy, then refuse a write in another copy alone
+    note($sformatf("refusal in the copy at position %0d alone", other));
+    ring_exchange(make_packet(0, 1'b1, 1'b1, ADDR_ERRORS, 0), returned);
+    check(returned.executed && !returned.error, $sformatf("error_addr: broadcast ERRORS write came back %s", packet_text(returned)));
+    ring_exchange(make_packet(other, 1'b0, 1'b1, ERROR_HIGH, 0), returned);
+    check(returned.executed && returned.error, $sformatf("error_addr: write to %0h at hop %0d came back %s", ERROR_HIGH, other, packet_text(returned)));
+    error_addr_expect(dut_position, 0, "refusal in another copy");
+
+    // Send a broadcast LAMBDA write one ring cycle behind a LAMBDA write to
+    // the design, so that the design alone refuses it for its busy crossing.
+    note("broadcast write refused in the design alone");
+    dut_wait_idle();
+    ring_send(make_packet(dut_position, 1'b0, 1'b1, ADDR_LAMBDA, 'h2200));
+    ring_send(make_packet(0, 1'b1, 1'b1, ADDR_LAMBDA, 'h2300));
+    ring_collect(first);
+    ring_collect(returned);
+    check(first.executed && !first.error, $sformatf("error_addr: LAMBDA write ahead came back %s", packet_text(first)));
+    check(returned.executed && returned.error, $sformatf("error_addr: broadcast LAMBDA write came back %s, expected refused in the design", packet_text(returned)));
+    dut_wait_idle();
+    /*verilator unroll_disable*/
+    for (int hop = 0; hop < COLUMN; hop++) begin
+      error_addr_expect(hop, (hop == dut_position) ? ADDR_LAMBDA : ((hop == other) ? ERROR_HIGH : 0), "broadcast write refused in the design alone");
+    end
+    dut_read(ADDR_LAMBDA, value);
+    check(value == 'h2200, $sformatf("error_addr: LAMBDA reads %0h after the refused broadcast, expected 2200", value));
+
+    // clear the design alone, then refuse a broadcast write everywhere
+    note("broadcast write refused in every copy");
+    error_addr_clear();
+    ring_exchange(make_packet(0, 1'b1, 1'b1, ADDR_GROUP, 7), returned);
+    check(returned.executed && returned.error, $sformatf("error_addr: broadcast GROUP write of 7 came back %s", packet_text(returned)));
+    /*verilator unroll_disable*/
+    for (int hop = 0; hop < COLUMN; hop++) begin
+      error_addr_expect(hop, (hop == other) ? ERROR_HIGH : ADDR_GROUP, "broadcast write refused in every copy");
+    end
+
+    // broadcast reads set the error bit and record nothing
+    note("broadcast reads with the sticky bits clear, then set");
+    ring_exchange(make_packet(0, 1'b1, 1'b1, ADDR_ERRORS, 0), returned);
+    check(returned.executed && !returned.error, $sformatf("error_addr: broadcast ERRORS write came back %s", packet_text(returned)));
+    ring_exchange(make_packet(0, 1'b1, 1'b0, ADDR_ERROR_ADDR, 0), returned);
+    check(returned.error, $sformatf("error_addr: broadcast read of ERROR_ADDR came back %s", packet_text(returned)));
+    ring_exchange(make_packet(0, 1'b1, 1'b0, ADDR_LAMBDA, 0), returned);
+    check(returned.error, $sformatf("error_addr: broadcast read of LAMBDA came back %s", packet_text(returned)));
+    /*verilator unroll_disable*/
+    for (int hop = 0; hop < COLUMN; hop++) begin
+      error_addr_expect(hop, 0, "broadcast reads");
+    end
+    error_addr_count(0, "broadcast reads");
+    dut_write(ERROR_LOW, 0, 1);
+    ring_exchange(make_packet(0, 1'b1, 1'b0, ADDR_GROUP, 0), returned);
+    check(returned.error, $sformatf("error_addr: broadcast read of GROUP came back %s", packet_text(returned)));
+    error_addr_expect(dut_position, ERROR_LOW, "broadcast read behind a refusal");
+    error_addr_count(1, "broadcast read behind a refusal");
+
+    // back to the first position
+    dut_wait_idle();
+    core_cycles(2);
+    dut_position = 0;
+    note($sformatf("design at position %0d of the column", dut_position));
+    dut_wait_idle();
+  endtask
+
+  // one core reset under a stream of reads, with one write in the reset
+  // ERROR_ADDR is read in every ring cycle from the write until STATUS shows
+  // the release, so one read falls in the first cycle after the reset ends.
+  task automatic error_addr_core_pulse(int address, longint value_before, longint value_after, string label);
+    ring_packet_t packets [$];
+    int write_index;
+    int status_index;
+    int reset_first;
+    error_addr_pairs(packets, 10);
+    write_index = packets.size();
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b1, address, 0));
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 80; i++) begin
+      packets.push_back(make_packet(dut_position, 1'b0, 1'b0, ADDR_ERROR_ADDR, 0));
+    end
+    status_index = packets.size();
+    packets.push_back(make_packet(dut_position, 1'b0, 1'b0, ADDR_STATUS, 0));
+    fork
+      core_reset_pulse(300);
+      begin
+        core_cycles(20);
+        range_stream(packets);
+      end
+    join
+    wait_core_out_of_reset();
+
+    // expect the reset seen before the write and ended before the last read
+    reset_first = -1;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < write_index; i++) begin
+      if (reset_first < 0 && stream_returns[i].addr == ADDR_STATUS && stream_returns[i].data[2]) begin
+        reset_first = i;
+      end
+    end
+    check(reset_first >= 0 && stream_returns[write_index - 1].data[2], $sformatf("error_addr: %s: STATUS reads %02h before the write, expected bit 2 set", label, stream_returns[write_index - 1].data));
+    check(!stream_returns[status_index].data[2], $sformatf("error_addr: %s: STATUS reads %02h after the reads, expected bit 2 clear", label, stream_returns[status_index].data));
+    check(stream_returns[write_index].executed && stream_returns[write_index].error, $sformatf("error_addr: %s: write in the core reset came back %s, expected refused", label, packet_text(stream_returns[write_index])));
+
+    // expect one value up to the write and another from it on, through the release
+    /*verilator unroll_disable*/
+    foreach (stream_returns[i]) begin
+      if (stream_returns[i].addr == ADDR_ERROR_ADDR) begin
+        check(stream_returns[i].executed && !stream_returns[i].error && stream_returns[i].data == ((i < write_index) ? value_before : value_after), $sformatf("error_addr: %s: read %0d came back %s, expected %0h", label, i, packet_text(stream_returns[i]), (i < write_index) ? value_before : value_after));
+      end
+    end
+    note($sformatf("STATUS bit 2 set from read %0d, write at %0d, ERROR_ADDR read in every cycle from %0d to %0d", reset_first, write_index, write_index + 1, status_index - 1));
+    dut_wait_idle();
+  endtask
+
+  // core reset alone in block traffic, which leaves ERROR_ADDR as it was
+  task automatic error_addr_core_reset();
+    int records;
+    note("core reset in mid-traffic with ERROR_ADDR set, a later refusal inside it");
+    error_addr_clear();
+    dut_write(ERROR_HIGH, 0, 1);
+    records = records_seen;
+    gen.emit_row(1, 30, 1'b1);
+    while (records_seen < records + 2) begin
+      @(posedge clk);
+    end
+    error_addr_core_pulse(ERROR_LOW, ERROR_HIGH, ERROR_HIGH, "core reset with the sticky bit set");
+    gen.queue.delete();
+    gen.emit_row(1, 30, 1'b1);
+    drain(40000);
+    error_addr_count(2, "core reset with the sticky bit set");
+
+    note("core reset with the sticky bit clear, a configuration write refused inside it");
+    error_addr_clear();
+    error_addr_core_pulse(ADDR_CODEC, 0, ADDR_CODEC, "core reset with the sticky bit clear");
+    error_addr_count(1, "core reset with the sticky bit clear");
+  endtask
+
+  // ring reset alone, in block traffic with refusals passing the design
+  task automatic error_addr_ring_reset();
+    ring_packet_t packets [$];
+    ring_packet_t returned;
+    int records;
+    int kept;
+    note("ring reset in mid-traffic with refused writes in flight");
+    error_addr_clear();
+    dut_write(ERROR_HIGH, 0, 1);
+    records = records_seen;
+    gen.emit_row(1, 30, 1'b1);
+    while (records_seen < records + 2) begin
+      @(posedge clk);
+    end
+
+    // refused writes and reads back to back, the reset taking effect among them
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 8; i++) begin
+      case (i % 4)
+        0: packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ERROR_LOW, 0));
+        1: packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ADDR_ERROR_ADDR, 0));
+        2: packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ADDR_GROUP, 7));
+        default: packets.push_back(make_packet(dut_position, 1'b0, 1'b1, ERROR_HIGH, 0));
+      endcase
+      packets.push_back(make_packet(dut_position, 1'b0, 1'b0, ADDR_ERROR_ADDR, 0));
+    end
+    /*verilator unroll_disable*/
+    foreach (packets[i]) begin
+      ring_send(packets[i]);
+    end
+    ring_cycles(8);
+    #0.9;
+    ring_rst_n = 1'b0;
+    ring_cycles(5);
+
+    // Drop the packets that the host held back in the reset and what came
+    // back before it, so that the read below is the first packet after it.
+    kept = host_queue.size();
+    check(kept > 0 && kept < packets.size() - 4, $sformatf("error_addr: ring reset: %0d of %0d packets held back, expected the reset in the middle of the stream", kept, packets.size()));
+    host_queue.delete();
+    host_returns.delete();
+    ring_send(make_packet(dut_position, 1'b0, 1'b0, ADDR_ERROR_ADDR, 0));
+    #0.9;
+    ring_rst_n = 1'b1;
+    ring_collect(returned);
+    check(returned.executed && !returned.error && returned.data == 0, $sformatf("error_addr: ring reset: first read after the reset came back %s, expected 0", packet_text(returned)));
+    note($sformatf("reset with %0d of %0d packets sent, first read after it returned %08h", packets.size() - kept, packets.size(), returned.data));
+    error_addr_count(0, "after the ring reset");
+
+    // the next refusal records again
+    dut_write(ERROR_LOW, 0, 1);
+    error_addr_expect(dut_position, ERROR_LOW, "first refusal after the ring reset");
+    wait_sent(200000);
+    drain(40000);
+  endtask
+
+  // every rule of ERROR_ADDR, then both resets alone
+  task automatic test_error_addr();
+    error_addr_capture();
+    error_addr_writes();
+    error_addr_column();
+    error_addr_core_reset();
+    error_addr_ring_reset();
+  endtask
+
+  initial begin : error_addr_test
+    wait (test_started);
+    if (test_name == "error_addr") begin
+      test_error_addr();
+      test_finished = 1'b1;
+    end
+  end
diff -ruN a/tb/qnt_tb_ring.svh b/tb/qnt_tb_ring.svh
--- a/tb/qnt_tb_ring.svh	2026-12-23 01:49:18.496565743 +0000
+++ b/tb/qnt_tb_ring.svh	2026-12-23 01:49:33.200587467 +0000
@@ -102,6 +102,7 @@
     copy = new();
     copy.errors = source.errors;
     copy.sticky = source.sticky;
+    copy.error_addr = source.error_addr;
     copy.lambda = source.lambda;
     copy.codec = source.codec;
     copy.group_log2 = source.group_log2;
diff -ruN a/tb/qnt_tb_tests.svh b/tb/qnt_tb_tests.svh
--- a/tb/qnt_tb_tests.svh	2026-12-23 01:49:18.505823833 +0000
+++ b/tb/qnt_tb_tests.svh	2026-12-23 01:49:33.200152382 +0000
@@ -1,9 +1,10 @@
 // Runs of the testbench
 
   localparam int ADDR_ID = 'h00;
-  localparam logic [31:0] ID_VALUE = 'h514E_5413;
+  localparam logic [31:0] ID_VALUE = 'h514E_5414;
   localparam int ADDR_STATUS = 'h01;
   localparam int ADDR_ERRORS = 'h02;
+  localparam int ADDR_ERROR_ADDR = 'h03;
   localparam int ADDR_LAMBDA = 'h04;
   localparam int ADDR_CODEC = 'h05;
   localparam int ADDR_GROUP = 'h06;
@@ -897,12 +898,13 @@
     dut_read(ADDR_ERRORS, value);
     check(value == 1, $sformatf("ring: ERRORS reads %0d after one refusal", value));
 
-    // undefined addresses
+    // read-only and undefined addresses
+    // ERROR_ADDR keeps the LAMBDA write refused for the busy crossing.
     dut_wait_idle();
-    dut_write('h03, 'h1, 1);
+    dut_write(ADDR_ERROR_ADDR, 'h1, 1);
     dut_write('h3F, 'h1, 1);
-    dut_read('h03, value);
-    check(value == 0, "ring: undefined address 03 reads nonzero");
+    dut_read(ADDR_ERROR_ADDR, value);
+    check(value == ADDR_LAMBDA, $sformatf("ring: ERROR_ADDR reads %0h, expected %0h from the write into a busy crossing", value, ADDR_LAMBDA));
     dut_read('h7F, value);
     check(value == 0, "ring: undefined address 7F reads nonzero");
     dut_read(ADDR_ERRORS, value);
@@ -1471,7 +1473,7 @@
       bench_start(flat_bank);
     end
     case (test_name)
-      "workload", "mixed", "qp", "bank", "ring", "core_reset", "ring_reset", "malformed", "smallblocks", "ties", "ranges": test_started = 1'b1;
+      "workload", "mixed", "qp", "bank", "ring", "core_reset", "ring_reset", "malformed", "smallblocks", "ties", "ranges", "error_addr": test_started = 1'b1;
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
     wait (test_finished);
