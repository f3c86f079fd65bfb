Release 1.1 ECO trials
======================

The first runs of the release 1.1 ECO (``eco/eco.tcl``) on release 1.0's
routed database, before its testbench was ready. The database came from
``make synth flow backend`` on commit b01d49d, whose RTL, constraints and
layout scripts are release 1.0's. Each ECO run takes about 30 s on 8
threads.

Targets set before the first run
--------------------------------

The gate plan (specification, section Release 1.1 ECO) gave the targets
that ``signoff/qnt_eco.toml`` first held: at most 130 cells added and 300
removed, none moved, and at most 90 nets routed again. The added and
removed counts allowed for fill, which the ECO takes out under its gates
and puts into the gaps they leave.

First run: a loop through the new gates
---------------------------------------

The script moves every load of address bit 5 but the forwarding register
and the scan input behind the new gate. The first run also moved two pins
of its own new decode gates, which read bit 5 from the register's output,
so the new gate fed itself:

.. code-block:: text

   eco: moved 5 decode loads of address bit 5 behind 2 new gates
   [WARNING STA-3455] combinational loop opened between eco11_is_table/C and eco11_is_table/Y; no path through there is timed.

The walk now skips the ECO's own cells. The second run moved the three
decode loads that synthesis gave bit 5 (two AND4 and one AND5 of the
address decode), behind one AND2, with no loop.

Second run: a net and a cell of one name
----------------------------------------

Sign-off's equivalence check could not read the ECO's netlist, because each
new gate and its output net had the same name:

.. code-block:: text

   ERROR: Cannot add cell `\eco11_addr_bit_3' because a signal with the same name was already created

New nets are now named ``eco11_net_*``. With that, the equivalence check
passed: 17,887 of 17,887 registers' next states and 200 of 200 outputs
proved equal to the synthesis of the patched RTL, with ``scan_en`` and
``test_mode`` at 0.

The frozen check counts no fill
-------------------------------

The same run's frozen check reported that the ``except`` entry for the
fill cells matched nothing, since the check does not count fill as a cell:

.. code-block:: text

   fail listed: 1 frozen.except names that match no change: FILLER_*

The entry was removed, and the targets were tightened to the plan's gate and
net counts: 41 cells added, none removed or moved, and 85 nets routed again.
The run had 41 added, 0 removed, 0 moved and 84 rerouted.

The ECO's own proof
-------------------

``make eco-equiv`` proves the ECO's routed netlist against a reference of
the patched RTL, both without the scan outputs, as CI does for release 1.0's
routed netlist. With release 1.0's synthesis stages as hints the checker
paired no registers and ended without a proof:

.. code-block:: text

   diagnosis: 1440 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

With the stages of the patched synthesis as hints it proved the two equal,
with ``scan_en`` at 0, in about a minute (Verdict: EQUIVALENT, exit 0).

Sign-off of the layout
----------------------

``signoff run signoff/qnt_eco.toml`` with every layout, timing and logic
check (all but lock, design, bench, coverage, mutants, gatesim and the
record) took 32 minutes and passed 22 checks. ``goals`` failed only for want
of the throughput figure, which comes from the testbench. Antenna has
nothing to judge on ASAP7.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 517 s
   PASS  equiv        6 of 6 items passed, 366 s
   PASS  slack        36 of 36 items passed, 710 s
   PASS  drc          3 of 3 items passed, 1488 s
   PASS  ir           2 of 2 items passed, 1910 s
   figures: cells_added=41 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=84

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 012)
     - ECO trial
   * - Setup WNS func SS / TT / FF (ps)
     - +17.2 / +132.2 / +172.6
     - +17.2 / +131.9 / +172.0
   * - Hold WNS SS / TT / FF (ps)
     - +34.0 / +21.3 / +14.2
     - +34.0 / +21.3 / +14.2
   * - Setup WNS shift SS (ps)
     - +355.1
     - +354.2
   * - Placed cells
     - 85,701
     - 85,742
   * - Power at SS (mW), IR drop VSS
     - 141.6, 1.63%
     - 141.65, 1.63%
   * - Router violations, DRC
     - 0, 0
     - 0, 0

The ECO's own timing report, on the router's extraction, gives +2,248.2 ps
of setup at SS and +164.0 ps of hold at FF on the paths through the new
gates, all on ``ring_clk``, and no slew or capacitance violation, so
nothing that the change touched needed repair.

The project's own checks passed on the ECO layout (``make eco-checks``):
the four-state reset check on the patched synthesis and the ECO netlist, and
its failing copy; every scan chain shifts; clock insertion 218.1 ps and
skew 26.7 ps; SLVT 5.62%; pass-through 177.8 and 97.3 ps; the floorplan and
scan check.

Not run here: the testbench, coverage and mutants of the patched copy, and
the record. Release 1.1's release run covers them.
