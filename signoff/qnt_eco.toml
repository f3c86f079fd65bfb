# Alkanet-QNT release 1.1: functional ECO on the routed layout of release 1.0
include = "signoff/qnt.limits.toml"
name = "qnt-eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/qnt.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# Release 1.0's routed layout is the start. The ECO adds gates in free
# sites and moves or removes no cell of the start; the fill that it takes
# out under the new gates is not counted as a cell.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/qnt_func.sdc"]

# scan shift at 200 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/qnt_shift.sdc"]

# candidate and level buffers
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.v"]

# weight banks, whose kit model is an empty stub
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["build/eco/src/tb/models/fakeram7_64x256.v"]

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

# lockup latches at the chain tails
[[allow]]
what = "latch"
names = ["lockup_scan_out*"]
reason = "each scan chain ends in a lockup latch on its own clock, so that abutted copies shift with half a period of hold margin"

# The ECO's own targets, from its gate plan: 41 new gates (40 for the range
# checks and one behind the decode's address bit), no start cell moved or
# removed, and 85 nets routed again: the 44 existing nets that gain or lose
# a pin (8 address bits, the write flag, 28 data bits, CODEC, 5 SLICE_QP
# bits and the decode net) and the 41 new ones.
[[goal]]
figure = "cells_added"
max = 41

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 85

# A copy whose ring node reloads the held configuration after the request
# has risen must stop the testbench's own runs at the held-data check.
[[fault]]
name = "held_data_change"
patch = "tests/faults/held_data_change.patch"
command = "make eco-bench"
says = "held data: xfer_config changed in a transfer"
