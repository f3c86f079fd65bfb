Release 1.3 ECO trials and first sign-off
=========================================

Run 019 built release 1.3's ECO (``eco/eco_1_3.tcl``) on a development
build of release 1.2's layout, tried its placement of the spare groups
against sign-off's frozen check, and signed the result off once with
``signoff/qnt_1_3.toml`` (without ``--record``). It is not a release run.
The start, ``build/eco12/flow/final.def``, was rebuilt here from commit
8351bdc and is byte-identical to run 018's (md5 cb215983).

Synthesis keeps the revision ties
---------------------------------

Synthesis of release 1.3's patched RTL (74,034 cells) kept all 16 tie cells
of ``u_ring.u_revision`` once the wrapper joined the kept instances in
``tools/synth.tcl``, and the read logic takes the eight bits as nets.
Release 1.0's synthesized netlist is byte-identical with the changed
script (md5 3e9f4a25), so releases 1.0 to 1.2 rebuild as before.

Trials
------

Each trial is one ECO run (14 to 17 s) followed by ``signoff run --only``
with its own ``--out``. "Neighbours" are nets whose pins are unchanged but
whose wires the router took up and routed again, counted by comparing the
nets of the start and final DEF that the frozen check writes; all of them
lay within 3.5 um of a spare group's tie cell.

.. list-table::
   :header-rows: 1
   :widths: 8 42 10 40

   * - Trial
     - Change
     - Groups
     - Result
   * - a
     - first script: selects at the mean of their pins, each group at its
       seed point
     - 52
     - 2 slew violations (``eco13_read_3/B2`` 324.7 ps, limit 320), the
       selects 60 um from their registers
   * - b
     - each select at its register
     - 52
     - 0 slew violations; ``--only size,equiv,structure,frozen,goals,gatesim``:
       size, structure, equiv, gatesim pass; frozen fails on
       ``clock_tree`` (104 spare flip-flops counted as added sinks);
       nets routed again 185 against the plan's 99, of which 86 neighbours
   * - c
     - each group on the most open ground within 6 um of its point (2 um
       bins, the fill in the 3 x 3 bins around each)
     - 51
     - 147 nets routed again, 49 neighbours
   * - d
     - the same within 10 um
     - 53
     - 152 nets routed again, 52 neighbours; kept 6 um
   * - e
     - ``NOR2x1`` in place of ``NOR2xp33`` (the detour timing of the
       specification's section Spare cells and metal-only changes showed
       the small NOR losing 227 ps at 30 um behind a register)
     - 51
     - 148 nets routed again, 50 neighbours; frozen passes with the spare
       flip-flops excepted from the clock tree

Trial b also showed that the structure check reports nothing on the spare
cells (their tied inputs and open outputs are none of its findings), so the
configuration has no ``[[allow]]`` entry for them. The frozen check counts
787 added cells of the 795 in the DEF, leaving out the eight tie cells of
the revision pairs whose outputs are open. The goals were set from the plan
with these counts before the first whole sign-off: 787 cells added, none
removed or moved, and 148 nets routed again (73 new, 25 that gain or lose
a pin, 50 neighbours).

The equivalence proof of trial b's netlist against release 1.3's RTL
(``make eco13-equiv``) ended EQUIVALENT with the spare flip-flops present
(registers paired by function).

First sign-off
--------------

``signoff run signoff/qnt_1_3.toml -j 8`` on trial e's layout, about 27 min:
30 checks pass, ``record`` fails only because ``runs/signoff.csv`` had no
row for ``qnt-1.3`` (the release run writes it), antenna, rebuilt and
levels are N/A.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 243 s
           note: clock_tree: frozen.except allows 102 changes
   PASS  slack        54 of 54 items passed, 638 s
   PASS  constrained  26 of 26 items passed, 1180 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 17 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for qnt-1.3: run once with --record, and commit it

Release 1.2 (run 018) against release 1.3 (run 019), sign-off extraction,
5% OCV; slack in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 018)
     - Release 1.3 (run 019)
   * - func setup SS / TT / FF
     - +17.2 / +132.1 / +172.2
     - +17.2 / +132.0 / +172.0
   * - func hold SS / TT / FF
     - +34.0 / +21.3 / +14.2
     - +34.0 / +21.3 / +14.2
   * - shift setup SS / TT / FF
     - +354.2 / +466.9 / +524.0
     - +354.1 / +466.9 / +524.0
   * - shift hold SS / TT / FF
     - +34.0 / +21.3 / +14.2
     - +34.0 / +21.3 / +14.2
   * - capture setup SS / TT / FF
     - +61.1 / +109.9 / +135.4
     - +61.1 / +109.9 / +135.4
   * - capture hold SS / TT / FF
     - +34.0 / +21.3 / +14.0
     - +34.0 / +21.3 / +14.0
   * - Placed cells
     - 85,745
     - 86,540
   * - Cell area (um2)
     - 13,188.6
     - 13,281.3
   * - Utilization
     - 63.97%
     - 64.19%
   * - Leakage at SS
     - 3.420 mW
     - 3.421 mW
   * - Power at SS
     - 141.65 mW
     - 141.65 mW
   * - Static IR drop at SS
     - 1.63% (10.26 mV)
     - 1.63% (10.26 mV)

Project checks on the same layout
---------------------------------

- ``make eco13-spares``: 51 groups (16 seeded, 35 added), 765 cells,
  89.973 um2 (0.208% of the core), every register within 29.59 um
  (``u_level_buf.wr_data[237]`` from ``spare_g38``), widest group 4.32 um,
  revision 0x13 read from the tie wiring. The copy without ``spare_g00``
  fails on the missing group and on 10 registers beyond 30 um (worst
  30.83 um), the copy without ``spare_g50`` on 18 registers (31.16 um).
- Reach against slack (``checks/spares/reach.py`` on this sign-off's func
  timing at SS, a ``NAND2xp5`` spare behind a register): the nearest group
  serves 14,454 of the 16,861 data inputs on ``clk`` (85.7%) within their
  own slack, and all 1,565 on ``ring_clk``. Lowest: ``u_cost`` 61.3%, the
  lanes 78.7 to 86.3%, ``u_select`` 80.9%. In the QP tracker the least
  margin is -78.5 ps (``u_select.u_tracker.above_qp[6]``, slack 55.5 ps,
  group 22.0 um away). The median slack of ``clk`` data inputs is 220.0 ps,
  as in run 018.
- ``make bench-netlist`` with release 1.3's testbench on this routed
  netlist: ``malformed`` passes and reads ``ID`` 514e5413 (28 s). All 11
  runs of the testbench passed on an earlier trial's netlist (19 min). On
  release 1.2's netlist the same testbench fails on the ``ID`` alone (2
  mismatches).
- Pass-through: 170.9 ps and 97.3 ps against 250 ps.

Not run here: the four-state reset check, the scan shift and capture
simulations and the views of release 1.3; the release run does them.
