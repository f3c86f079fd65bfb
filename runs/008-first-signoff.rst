First whole sign-off
====================

``signoff run signoff/qnt.toml`` ran on the layout of run 006 (commit
7232999, netlist of run 004) in 44 minutes. It gave SIGNOFF FAIL with 22
checks passed:

.. code-block:: text

   PASS  size, crossings, equiv, placement, grid, lvs, electrical, slack (36 of 36), corners,
         coverage, bench, macros, rtl, routing, drc, mutants, exceptions, clocks (16 of 16), sdc, goals
   FAIL  structure    fail latch: 17 latches not listed under [[allow]] what = "latch": scan_out[0]_lockup, ...
   FAIL  parasitics   fail SS: 41 of 88884 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  gatesim      0 of 20 items passed: [3000] MISMATCH ring: ring_out_valid during ring reset
   ERROR power        the parasitics do not fit the layout (instance scan_out\[14\]_lockup:D not found)
   ERROR ir           (not reached)
   FAIL  constrained  fail input_delay/func: 17 inputs have no set_input_delay: scan_in[0], ...
   ERROR record       runs/signoff.csv has no row for qnt
   figures: synth_cells=70575 die_area_um2=44098 cell_area_um2=13027 wire_length_um=5.3676e+05
            setup_slack_ns=0.008504 hold_slack_ns=4.4e-05

DRC ran the flow's deck on 92 of the die's 459 windows, and 42,867 markers
fell in the 15 rules that stock blocks break too. LVS traced metal and vias
to every pin, with the SRAMs as black boxes.

Causes and what followed:

* ``structure``: the lockup latches at the chain tails are intended; they
  are now listed as allowed, with the reason.
* ``parasitics`` and ``power``: the stitch stage named each latch after its
  scan output, so the names held brackets, which the readers took for bus
  indices. All 41 nets without parasitics touch a lockup latch. The latches
  are now named ``lockup_scan_out_N``, and a rerun of the stages after
  placement gave the same timing.
* ``gatesim``: from a random start the design's ring reset takes two edges
  to act, but the testbench took the ring as in reset from time 0 and failed
  every run at the first ring edge. It now judges the ring ports once a
  reset has acted.
* ``constrained``: stitching connects the scan ports, which have delays only
  in the shift constraints. The func constraints need them too, with an
  exception for the paths that only shift uses. Not done yet.
* ``record``: needs a run with nothing else open.

After the testbench fix, ``signoff run --only gatesim`` passed 20 of 20
runs on the synthesized and the final netlist (1075 s), and, on the layout
with renamed latches, ``--only structure,parasitics`` passed: the 17
latches are listed, and every loaded net has its parasitics; ``power``
then ran and passed on the workload's activity (an estimate, since the
SRAMs' power is their Liberty's plus the locked 2.0 mW). The other fixes have not been through sign-off yet. Sign-off's slack
check passed in every mode and corner; its worst setup slack was 8.5 ps and
its worst hold slack 0.04 ps. Static IR drop was not measured.
