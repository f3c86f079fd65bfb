Release 2.0 development
=======================

Run 025 is the development run of release 2.0. It builds the fast grade
with its own layout flow, the trial's stages followed by the capture-mode
hold stage and the spare groups, signs the final layout off in ``func``,
``shift`` and ``capture`` without ``--record``, and runs the project's own
checks and the views. It is not the release run. Release 2.0's release run
is run 026, ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout.

The flow and sign-off ran on commit 86ac74a (release 2.0's flow, make
targets and CI part) over 6cb0d7a (the view and check hooks of a speed
grade and the footprint check). The project's checks ran with the change
that commit c5ab4ef then made to ``fast/fast.mk``: the pass-through check
reads the final extraction, because the timing ECO's extraction lacks the
port buffer that the capture stage adds and the check had failed on its
missing parasitics, and ``make fast-spare-reach`` reads sign-off's timing.
The flow, the checks and the views ran in ``build/fast``, and the sign-off
in ``build/signoff/qnt_fast``.

.. list-table::
   :header-rows: 1

   * - Step
     - Took
   * - ``make fast-backend fast-route-check``: synthesis, floorplan to
       placement (36 s of stages), stitch 3 s, clock tree 39 s, global
       routing 19 s, detailed routing 13 s, timing ECO 21 s, capture 9 s,
       spares 10 s, GDS and picture, and the routed checks
     - 210 s
   * - ``signoff run signoff/qnt_fast.toml -j 4 --out
       build/signoff/qnt_fast``
     - 3,051 s (50.9 min)
   * - ``make ci`` on a clean clone of 86ac74a, beside the sign-off run
     - 993 s
   * - ``make fast-checks``
     - 558 s
   * - ``make fast-views``
     - 1,734 s (28.9 min)
   * - ``make fast-bench-mutants``
     - not timed

Capture-mode hold stage
-----------------------

The stage (``flow/capture.tcl``) starts from the timing ECO's layout,
which has the trial's figures, and times ``capture`` at SS and FF on the
router's extraction.

.. code-block:: text

   flow: capture ss setup wns 27.2 tns 0.0 hold wns -70.5 tns -235.5
   flow: capture ff setup wns 114.5 tns 0.0 hold wns -57.8 tns -534.3
   flow: 3 scan enables moved behind a buffer at the scan_en port
   flow: capture changed 14 cells and unrouted 26 nets
   flow: 0 router violations
   flow: 0 unrouted nets
   flow: extracted_capture ss setup wns 34.0 tns 0.0 hold wns 29.0 tns 0.0
   flow: extracted_capture ff setup wns 118.0 tns 0.0 hold wns 12.1 tns 0.0

The three scan enables of ``u_level_buf.rd_data`` that hung on the
``scan_en`` port's net now sit behind one ``BUFx4`` at the port. The hold
repair found 44 ends under its 12 ps margin at SS or FF, among them the
first stages of both reset synchronizers, and fixed them with 12 hold
buffers, and two cells were resized for slew. ``func`` keeps +9.1 ps of
setup at SS, as after the timing ECO. The result is the one that the
trial's copy gave.

Spare groups
------------

The stage (``flow/spares.tcl``) builds the groups on the capture stage's
layout, fills the rows and writes the final layout.

.. code-block:: text

   flow: spares start from 85039 cells at 63.80 % utilization
   flow: 12 revision tie cells moved beside their pair
   flow: 16 spare groups seeded in units
   flow: 53 spare groups, 16 seeded and 37 added, every register within 29.97 um of a tie cell (u_read_ctrl.lane_coef[54]$_DFF_P_, limit 30.0)
   flow: widest group spare_g48 spans 3.94 um (limit 5.0)
   flow: 0 router violations
   flow: 0 unrouted nets
   flow: spares end with 85781 cells at 64.02 % utilization
   flow: extracted ss setup wns 9.1 tns 0.0 hold wns 29.0 tns 0.0
   flow: extracted ff setup wns 115.4 tns 0.0 hold wns 12.1 tns 0.0

It routed 57 nets, the 53 new tie nets and 4 revision nets. The flow's
cell count leaves the tie cells out. With them sign-off counts 85,912
placed cells.

.. list-table:: Before and after the two stages (router's extraction, ps)
   :header-rows: 1

   * - Figure
     - After the timing ECO
     - After capture
     - After spares (final)
   * - ``func`` setup at SS
     - +9.1
     - +9.1
     - +9.1
   * - ``func`` hold at FF
     - +11.9
     - +12.1
     - +12.1
   * - ``capture`` hold at SS, FF
     - -70.5, -57.8
     - +29.0, +12.1
     - +29.0, +12.1
   * - Cells (flow's count), SLVT
     - 85,026, 9,019
     - 85,039, 9,021
     - 85,781, 9,021
   * - Utilization
     - not counted
     - 63.80%
     - 64.02%
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0
     - 0, 0

Sign-off's lines
----------------

.. code-block:: text

   signoff 1.6d: qnt-fast (block, asap7)
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  lvs          7 of 7 items passed, 364 s
   PASS  grid         7 of 7 items passed, 622 s
   PASS  crossings    9 of 9 items passed, 1025 s
   PASS  electrical   19 of 19 items passed, 1263 s
   PASS  slack        54 of 54 items passed, 1271 s
   PASS  power        4 of 4 items passed, 1272 s
   PASS  bench        16 of 16 items passed, 1625 s
   PASS  ir           2 of 2 items passed, 1830 s
   PASS  clocks       24 of 24 items passed, 2510 s
   PASS  drc          3 of 3 items passed, 2878 s
           note: 53643 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3012 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for qnt-fast: run once with --record, and commit it
   SIGNOFF FAIL qnt-fast (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The excerpt leaves out 17 PASS lines, the four N/A lines and most notes.
The only failure is the record, which has no row of release 2.0 until its
release run writes one with ``--record``. The mutants check notes one surviving control
mutant, the reset of lane 2's ``valid_q`` in ``qnt_lane.sv``, open since
release 1.0.

.. list-table:: Release 2.0 (run 025) against release 1.4 (run 023)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.0
   * - ``func`` setup, SS / TT / FF (ps)
     - +17.2 / +131.6 / +171.3
     - +11.5 / +88.0 / +121.7
   * - ``func`` and ``shift`` hold, SS / TT / FF
     - +34.0 / +21.3 / +14.2
     - +27.7 / +17.5 / +11.6
   * - ``shift`` setup, SS / TT / FF
     - +354.0 / +466.8 / +524.0
     - +295.8 / +406.2 / +462.1
   * - ``capture`` setup, SS / TT / FF
     - +61.1 / +109.9 / +135.4
     - +66.5 / +112.9 / +137.5
   * - ``capture`` hold, SS / TT / FF
     - +34.0 / +21.3 / +14.0
     - +27.7 / +17.5 / +11.6
   * - ``clk`` port registers from the mean arrival, SS / TT / FF
     - not recorded here
     - 10.8 / 11.3 / 12.1 ps, limit 30.605 ps
   * - Workload power at SS
     - 141.66 mW
     - 151.47 mW
   * - Static drop, VDD / VSS
     - 1.34% / 1.63%
     - 1.70% (10.74 mV) / 1.62%
   * - Placed cells, cell area, utilization
     - 86,540, 13,280.9 um2, 64.19%
     - 85,912, 13,207.4 um2, 64.02%
   * - Wire, vias
     - not recorded here
     - 553,127 um, 816,085, on M2 to M7
   * - Coverage, lines and branches
     - 99.3%, 98.6%
     - 99.26%, 98.62%

The worst ``func`` path at SS is ``u_read_ctrl.sel_group[1]`` to
``u_select.u_tracker.left_qp[1]``, the map read into the QP tracker, as in
the trial. At TT and FF the worst is ``u_reset_core.stage2_n`` to
``res_valid``, which keeps +24.1 ps at SS. Hold at FF in every mode is a
scan connection from ``g_lane[1].u_lane.rate_sum[3]`` to the scan input of
``g_lane[2].u_lane.rate_sum[6]``. The power check states that the workload
runs ``clk`` at 0.612 ns and that mode ``func`` signs it off at 0.6121 ns.
The worst drop on VDD is at ``clkbuf_5_2__f_clk``.

Own checks
----------

.. list-table:: ``make fast-checks`` and the testbench targets in run 025
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset, synthesized and routed netlists
     - both pass; 257 reads of 0x03 right after a ring release return 0;
       the copy without one reset fails
   * - SLVT share
     - 10.50% (9,021 of 85,912), within 25%
   * - clock tree, ``clk`` and ``ring_clk``
     - 227.3 ps and 41.1 ps over 16,339 registers and 18 SRAM clock pins;
       178.1 ps and 15.0 ps over 1,573 registers
   * - pass-through at SS
     - ``scan_en_out`` 163.7 ps, ``test_mode_out`` 138.8 ps, within
       250 ps (release 1.4 170.9 and 97.3 ps); fails at 150 ps on
       ``scan_en``
   * - scan shift, scan capture
     - 17 chains shift (16 of 1,019 to 1,022 flops, the ring chain 1,572);
       17,895 flops in 27 patterns, every one with D different from SI at
       least once, 45 of 45 clock gates opened, 0 wrong bits; the fault
       cases fail
   * - power at SS, TT, FF at 612.1 ps
     - 153.6, 160.1, 172.9 mW
   * - floorplan check
     - all passed, 61.57% at the start
   * - spare check and reach
     - 53 groups, 795 cells, 93.502 um2, farthest register 29.97 um,
       revision 0x20 from the layout; the first or last group removed and
       two tie nets joined fail; 80.7% of the ``clk`` data inputs reach a
       spare within their slack (release 1.3 85.7%)
   * - ``make fast-bench-clock``
     - 12 runs pass, each stating a core period of 0.6121 ns, the
       workload 128.00 cycles a candidate; the run at the default
       0.6734 ns fails, as it must
   * - ``make fast-bench-mutants``
     - 5 of 5 caught: release 1.4's four faults of ``ERROR_ADDR`` and the
       revision bit, which reads ``ID`` 514e5400

Views
-----

``make fast-views`` wrote release 2.0's views and ran their checks, and
ended with exit 0.

.. list-table:: ``make fast-views`` in run 025
   :header-rows: 1

   * - Check
     - Result
   * - boundary, every arc within 10 ps in the mode that times it
     - pass at SS, TT and FF, 966 of 972 arcs at each; worst in ``func``
       3.05 / 1.60 / 1.20 ps (clock to ``lvl_valid``), in ``capture``
       7.46 / 5.55 / 5.16 ps (setup of ``rst_n`` to ``clk``); setup of
       ``ring_rst_n`` in ``capture`` 0.35 / 0.34 / 0.31 ps (release 1.4:
       7.0 ps at SS); the copy with one arc moved 20 ps fails at that arc
       alone
   * - insertion in the models, ``clk`` at SS
     - mean 205.8 ps, max 220.1 ps, skew 41.2 ps
   * - views' netlist and SPEF against sign-off's slack
     - 18 of 18 figures, every difference +0.00 ps (limit 1 ps)
   * - abstract against the GDS
     - 266.004 by 166.32 um and 475 pins in 695 shapes agree; the copy
       with ``clk`` moved one M4 track fails
   * - footprint against release 1.4's abstract
     - the same outline and 475 pins (layers M4, M5, M6, M9); the copy
       with ``ring_in_valid`` moved fails at that pin alone
   * - two copies abutted
     - 68 of 68 pin pairs and every M9 strap meet; the seam adds no DRC
       marker; seam hold at FF +154.9 ps on the ring in ``func`` (release
       1.4: +159.1 ps), +2,561.7 ps on the scan paths in ``shift``
   * - chain description
     - 17 chains of 17,895 flops as described, 106 spare flip-flops on
       none, no non-scan cell; the copies with two cells swapped and one
       inversion flipped fail at those cells alone
   * - exceptions
     - 18 exceptions as written, 4,295 endpoints over the three modes
   * - spare list
     - 53 groups of 795 cells, none used

A byte comparison with release 1.4's abstract
(``build/eco14/flow/views/qnt.lef``) finds the two files identical. The
chain check has two failing cases here, where release 1.4 had three,
because release 2.0 has no non-scan cell to leave out of the description.

CI and the proofs
-----------------

``make ci`` on a clean clone of 86ac74a passed in 993 s, beside the
sign-off run, where commit 858f1ad's took 752 s with the machine to itself
and 6adfb8d's 971 s beside run 023. It now runs release 2.0's part as
well: its function checks, the testbench at 612.1 ps and its failing case,
the mutants of ``ERROR_ADDR``, synthesis, the layout through the spare
groups, the early sign-off on the placed DEF, the routed checks
(``func`` +9.1 ps setup and +12.1 ps hold, ``capture`` +34.0 and +12.1 ps,
0 router violations) and the proofs of the placed and the routed netlists
against release 2.0's RTL, both EQUIVALENT.

Release 1.4's tool rows tried again
-----------------------------------

The three rows of ``signoff/pending`` for release 1.4 were tried again with
``signoff run signoff/qnt_1_4.toml --only frozen,goals`` in its own output
folder. Both counts stand. Lines are shortened where they end in
``...``.

.. code-block:: text

   OPEN  frozen       10 of 11 items passed, 154 s
           fail layer/M1: 72 changes: _003523_ (VIA12 new at 113.049 107.811), _017814_ (VIA12 new at 77.139 107.307), ...
   ERROR goals        3 of 7 items passed, 0 s
           error bench_cycles_per_candidate: this run measured no figure bench_cycles_per_candidate; it has cells_added, cells_moved, cells_removed, cells_resized, nets_rerouted
           error die_area_um2: this run measured no figure die_area_um2; it has cells_added, cells_moved, cells_removed, cells_resized, nets_rerouted
           fail cells_added: 3 (at most 0) [open: tool: ...]
           fail cells_removed: 3 (at most 0) [open: tool: ...]
   SIGNOFF FAIL qnt-1.4 (not signed off): 0 passed; failed: goals; open: frozen; not run: ...

The frozen check still counts the 72 ``VIA12`` vias as changes of M1, and
the goals still count 3 cells added and 3 removed, the tie cells of the
revision field. The goals item also errored on
``bench_cycles_per_candidate`` and ``die_area_um2``, because a run with
``--only`` measures neither. The rows now name run 025 beside run 022.

Not run
-------

* The release run. ``runs/signoff.csv`` has no row of release 2.0, and
  this run does not sign release 2.0 off. Its release run is run 026.
* The testbench on the routed netlist (``make fast-bench-netlist``) ran
  only on the trial's layout, without the spare groups: ``malformed``,
  ``error_addr`` and ``workload`` passed with ``ID`` 514e5420 and 128.00
  cycles a candidate, and release 1.4's netlist failed on the ``ID`` reads
  alone.
  It was not run on the final layout, and the release run repeats it.
* ``make fast-equiv`` and ``make fast-equiv-place`` did not run on this
  build. They passed on the trial's layout (20 s and 27 s) and in CI on
  the clean clone's final layout, and sign-off's ``equiv`` and ``rtl``
  passed on this one.
