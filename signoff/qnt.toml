# Alkanet-QNT sign-off configuration
include = "signoff/qnt.limits.toml"
design = "design.json"

[files]
synth = "build/synth/qnt.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
model = ["tb/models/fakeram_256x64.v"]

# weight banks, whose kit model is an empty stub
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.v"]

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

# A copy whose ring node reloads the held configuration after the request
# has risen must stop the testbench's own runs at the held-data check.
[[fault]]
name = "held_data_change"
patch = "tests/faults/held_data_change.patch"
command = "make bench BENCH_DIR=build/fault_bench"
says = "held data: xfer_config changed in a transfer"
