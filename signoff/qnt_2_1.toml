# Alkanet-QNT release 2.1: the fast speed grade at 1.6335 GHz, built from RTL
# in release 1.4's footprint, signed off in func, shift and capture
include = "signoff/qnt_fast.limits.toml"
name = "qnt-2.1"
design = "build/fast/src/design.json"

[files]
synth = "build/fast/synth/qnt.v"
def = "build/fast/flow/final.def"
gds = "build/fast/flow/final.gds"

# functional mode at the fast clock, the main one
[[mode]]
name = "func"
sdc = ["constraints/qnt_fast_func.sdc"]

# scan shift at 200 MHz on both clocks, crossings bounded to the fast period
[[mode]]
name = "shift"
sdc = ["constraints/qnt_fast_shift.sdc"]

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
model = ["build/fast/src/tb/models/fakeram_256x64.v"]

# weight banks, whose kit model is an empty stub
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["build/fast/src/tb/models/fakeram7_64x256.v"]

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
from = ["u_ring.xfer_is_weight", "u_ring.xfer_config", "u_ring.xfer_weight_addr", "u_ring.xfer_weight_bank",
        "u_ring.g_weight[*].sub_word"]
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

# A copy whose ring node reloads the held configuration after the request
# has risen must stop the testbench's own runs at the held-data check.
[[fault]]
name = "held_data_change"
patch = "tests/faults/held_data_change.patch"
command = "make fast-bench"
says = "held data: xfer_config changed in a transfer"
