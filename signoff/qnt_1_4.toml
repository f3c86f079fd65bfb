# Alkanet-QNT release 1.4: ERROR_ADDR from spare cells, a metal-only change
# on release 1.3's routed layout, signed off in func, shift and capture
include = "signoff/qnt.limits.toml"
name = "qnt-1.4"
design = "build/eco14/src/design.json"

[files]
synth = "build/eco14/synth/qnt.v"
def = "build/eco14/flow/final.def"
gds = "build/eco14/flow/final.gds"

# Release 1.3's routed layout is the start. The change rewires spare cells
# and moves no cell, fill included, so every base layer and M1, M8 and M9
# stay as they were (specification, section Metal-only changes).
[frozen]
start = "build/eco13/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M1", "M8", "M9"]
except = ["spare_g01_ff0", "spare_g01_ff1", "spare_g23_ff0", "spare_g23_ff1", "spare_g26_ff0", "spare_g26_ff1",
  "spare_g40_ff0", "spare_g40_ff1"]
reason = "these eight spare flip-flops hold ERROR_ADDR and take their clock from a ring_clk leaf net in metal, so they are new sinks of the tree; the tree's buffers, their places and every other sink are those of the start"

# functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/qnt_func.sdc"]

# scan shift at 200 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/qnt_shift.sdc"]

# scan capture at 200 MHz: clk pulses, then ring_clk, with scan_en timed
[[mode]]
name = "capture"
sdc = ["constraints/qnt_capture.sdc"]

# Budgets of the inputs that only capture times, at one copy, derived for
# the column of eight in the specification (section Port budgets): scan_en
# 1.6 ns to the southmost copy and 0.25 ns through each of seven copies,
# that pass-through share at scan_en_out, and the reset pins as the scan
# ports.
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 3.35]

[[timing.port]]
name = "scan_en_out"
modes = ["capture"]
output_ns = [0.0, 1.4]

[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_rst_n"
modes = ["capture"]
input_ns = [0.0, 1.6]

# candidate and level buffers
[[macro]]
name = "fakeram_256x64"
model = ["build/eco14/src/tb/models/fakeram_256x64.v"]

# weight banks, whose kit model is an empty stub
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["build/eco14/src/tb/models/fakeram7_64x256.v"]

# scan ports, tied in the RTL until the chains are stitched
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_en_out", "test_mode_out"]
stage = "layout"
reason = "scan flops and chains are put in after placement, and the RTL ties the scan outputs low until then"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled only by the two-flop reset synchronizer of its own clock"

# In capture the reset bypass makes the core reset pin a data input of
# both domains, which the tester drives against each clock.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "with test_mode at 1 the core reset pin drives the core reset directly, as the tester drives it in the capture cycles; the capture constraints time it against both clocks with the budget of the specification's section Port budgets, at every core register and at the ring's synchronizer of the core reset"

# ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.xfer_req"]
reason = "configuration request of the four-phase handshake, synchronized by two flops in the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring.xfer_is_weight", "u_ring.xfer_config", "u_ring.xfer_weight_addr", "u_ring.g_weight[*].sub_word"]
reason = "held data, stable from before the request rises until the acknowledge falls, and taken by the core on the synchronized request"

# core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_rx.xfer_ack", "u_reset_core.stage2_n", "u_cfg_rx.cfg_taken", "u_read_ctrl.active_bank"]
reason = "acknowledge of the handshake and core status bits, each a single register synchronized by two flops in the ring domain"

# Release 1.4's ERROR_ADDR flip-flops load through their SE pin, which
# scan_en does not drive, so sign-off searches shift mode as well as func.
[[crossing]]
scheme = "other"
from = ["u_ring.xfer_is_weight"]
modes = ["shift"]
reason = "in shift scan_en holds the test enable of both configuration clock gates of the core high, so the enable that xfer_is_weight drives selects nothing and the registers behind the gates shift their chains; in func the crossing is qualified by the synchronized request"

# lockup latches at the chain tails
[[allow]]
what = "latch"
names = ["lockup_scan_out*"]
reason = "each scan chain ends in a lockup latch on its own clock, so that abutted copies shift with half a period of hold margin"

# The fourth ECO's own targets, from its plan (eco/release_1_4_plan.txt),
# set before its first sign-off run: no cell is added, removed, moved or
# resized. Routed again: the 81 nets that the plan makes or whose pins it
# moves (42 new nets, 9 tie nets of the groups used, 4 ring_clk leaves, 3
# revision bits, 8 data nets, 13 address and decode inputs, the sticky bit
# and the live bit), and the neighbours whose wires the router rips up to
# reach the new pins. Release 1.3's ECO ripped up 50 neighbours for 1,324 um
# of new pin boxes (runs/020); this plan's nets span 2,014 um, so 76 are
# allowed for, 157 nets in all.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 157

# A copy whose ring node reloads the held configuration after the request
# has risen must stop the testbench's own runs at the held-data check.
[[fault]]
name = "held_data_change"
patch = "tests/faults/held_data_change.patch"
command = "make eco14-bench"
says = "held data: xfer_config changed in a transfer"
