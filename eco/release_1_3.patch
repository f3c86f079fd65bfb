Release 1.3: revision field in ID

The low byte of ID becomes a revision field that reads the release number
in BCD (0x13 for release 1.3). Its bits come from tie cells in the wrapper
qnt_revision, a tie-high and a tie-low cell for each bit, so that a later
release can change the value in metal alone. The reference model and the
testbench expect the new value. make applies this patch with patch -p1 after
release 1.1's, to a copy under build/eco13/src.

diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 22:00:17.833284631 +0000
+++ b/design.json	2026-12-22 22:00:17.987344287 +0000
@@ -14,6 +14,7 @@
     "rtl/qnt_qp_tracker.sv",
     "rtl/qnt_read_ctrl.sv",
     "rtl/qnt_reset_sync.sv",
+    "rtl/qnt_revision.sv",
     "rtl/qnt_ring.sv",
     "rtl/qnt_select.sv",
     "rtl/qnt_sram_256x64.sv",
diff -ruN a/model/qnt_model_check.sv b/model/qnt_model_check.sv
--- a/model/qnt_model_check.sv	2026-12-22 22:00:17.833554806 +0000
+++ b/model/qnt_model_check.sv	2026-12-22 22:00:17.986772688 +0000
@@ -362,7 +362,7 @@
     packet = '{default: 0};
     packet.valid = 1;
     result = ring.step(packet, status);
-    expect_value("E21 read ID data", result.out.data, 'h514E5401);
+    expect_value("E21 read ID data", result.out.data, 'h514E5413);
     expect_value("E21 read ID executed", result.out.executed, 1);
     packet.hop = 3;
     result = ring.step(packet, status);
diff -ruN a/model/qnt_model_pkg.sv b/model/qnt_model_pkg.sv
--- a/model/qnt_model_pkg.sv	2026-12-22 22:00:17.833866971 +0000
+++ b/model/qnt_model_pkg.sv	2026-12-22 22:00:17.986557815 +0000
@@ -747,7 +747,7 @@
       slice_bits = slice_qp & 127;
       offset_bits = chroma_offset & 'h1F1F;
       case (addr)
-        'h00: return 'h514E5401;
+        'h00: return 'h514E5413;
         'h01: return (longint'(sticky) << 4) | (longint'(status.busy) << 3) | (longint'(status.core_in_reset) << 2) | (longint'(status.bank_pending) << 1) | longint'(status.core_bank);
         'h02: return longint'(errors);
         'h04: return lambda;
diff -ruN a/rtl/qnt_pkg.sv b/rtl/qnt_pkg.sv
--- a/rtl/qnt_pkg.sv	2026-12-22 22:00:17.829221766 +0000
+++ b/rtl/qnt_pkg.sv	2026-12-22 22:00:17.986025880 +0000
@@ -36,6 +36,7 @@
   localparam logic [7:0] REG_WEIGHT_DATA = 8'h10;
   localparam logic [7:0] REG_CHROMA_TABLE = 8'h40;
   localparam logic [31:0] BLOCK_ID = 32'h514E_5401;
+  localparam logic [7:0] REVISION = 8'h13;
 
   localparam int CHROMA_ENTRIES = 76;
   localparam int CHROMA_WORDS = 19;
diff -ruN a/rtl/qnt_revision.sv b/rtl/qnt_revision.sv
--- a/rtl/qnt_revision.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/qnt_revision.sv	2026-12-22 22:00:17.842201431 +0000
@@ -0,0 +1,27 @@
+// Revision field
+
+module qnt_revision #(
+  parameter logic [7:0] VALUE = 8'h00
+) (
+  output logic [7:0] value
+);
+
+  // Each bit has a tie-high and a tie-low cell side by side, and its net
+  // leaves from the one that gives VALUE, so that a later release can move
+  // the net to the other cell in metal alone. The other output stays open.
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
+    logic high;
+    logic low;
+
+    TIEHIx1_ASAP7_75t_R u_high (
+      .H(high)
+    );
+
+    TIELOx1_ASAP7_75t_R u_low (
+      .L(low)
+    );
+
+    assign value[bit_index] = VALUE[bit_index] ? high : low;
+  end
+
+endmodule
diff -ruN a/rtl/qnt_ring.sv b/rtl/qnt_ring.sv
--- a/rtl/qnt_ring.sv	2026-12-22 22:00:17.834147536 +0000
+++ b/rtl/qnt_ring.sv	2026-12-22 22:00:17.986318948 +0000
@@ -272,6 +272,15 @@
     end
   end
 
+  // revision field of ID, from tie cells that a metal-only change can swap
+  logic [7:0] revision;
+
+  qnt_revision #(
+    .VALUE(REVISION)
+  ) u_revision (
+    .value(revision)
+  );
+
   // select the read data
   logic [31:0] status;
   logic [27:0] chroma_read;
@@ -282,7 +291,7 @@
 
   always_comb begin
     read_data = 32'd0;
-    if (is_id) read_data = BLOCK_ID;
+    if (is_id) read_data = {BLOCK_ID[31:8], revision};
     if (is_status) read_data = status;
     if (is_errors) read_data = {16'd0, error_count};
     if (is_lambda) read_data = 32'(lambda_reg);
diff -ruN a/tb/qnt_tb_tests.svh b/tb/qnt_tb_tests.svh
--- a/tb/qnt_tb_tests.svh	2026-12-22 22:00:17.835355377 +0000
+++ b/tb/qnt_tb_tests.svh	2026-12-22 22:00:17.987148110 +0000
@@ -1,6 +1,7 @@
 // Runs of the testbench
 
   localparam int ADDR_ID = 'h00;
+  localparam logic [31:0] ID_VALUE = 'h514E_5413;
   localparam int ADDR_STATUS = 'h01;
   localparam int ADDR_ERRORS = 'h02;
   localparam int ADDR_LAMBDA = 'h04;
@@ -35,7 +36,7 @@
 
     // check identification and reset values
     dut_read(ADDR_ID, value);
-    check(value == 'h514E_5401, $sformatf("ID reads %08h", value));
+    check(value == ID_VALUE, $sformatf("ID reads %08h", value));
     dut_read(ADDR_STATUS, value);
     check(value[4:0] == 5'b00000, $sformatf("STATUS after reset reads %02h", value));
     /*verilator unroll_disable*/
@@ -1010,7 +1011,7 @@
       dut_read(ADDR_LAMBDA, value);
       check(value == lambda, $sformatf("core reset: LAMBDA reads %0h after a %0d-cycle pulse at %0d, expected %0h", value, values[0], values[1], lambda));
       dut_read(ADDR_ID, value);
-      check(value == 'h514E_5401, "core reset: ID read failed after a pulse");
+      check(value == ID_VALUE, "core reset: ID read failed after a pulse");
     end
 
     // a write while the core is held in reset is refused
@@ -1140,7 +1141,7 @@
     #0.9;
     ring_rst_n = 1'b1;
     ring_collect(returned);
-    check(returned.executed && !returned.error && returned.data == 'h514E_5401, $sformatf("ring reset: first read after the reset came back %s", packet_text(returned)));
+    check(returned.executed && !returned.error && returned.data == ID_VALUE, $sformatf("ring reset: first read after the reset came back %s", packet_text(returned)));
     dut_read(ADDR_LAMBDA, value);
     check(value == 'h100, $sformatf("ring reset: LAMBDA reads %0h, expected the reset value", value));
     wait_sent(200000);
