Release 2.0
===========

Run 026 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit e84ad4f, with an empty build folder, started 17:03 and ended with
exit 0 after 8,885 s (148.1 min). Commit e84ad4f has release 2.0's RTL,
frozen at f1fa151, and the flow, checks and make targets of 5a5d1ef; the
commits between them change documents, run records and the make target of
the README's picture only. The run rebuilt release 1.0 from its frozen RTL
and scripts and signed it off with its released configuration, ran the
project's own checks on it, made the ECOs of releases 1.1 to 1.4, signed
release 1.4 off with ``signoff/qnt_1_4.toml`` and ran its own checks, built
the views of releases 1.0 and 1.4 with their checks, and then built
release 2.0 from its RTL in ``build/fast`` (``make fast-all``): synthesis,
the layout flow with the capture and spare stages, sign-off with
``signoff/qnt_fast.toml``, the project's own checks, the testbench on the
routed netlist and on release 1.4's, the proof of the routed netlist, the
views with their checks and the footprint check with its failing case.
CI (``.ci/run``) on a clean clone of the same commit ran after it and
passed in 936 s.

.. code-block:: text

   SIGNOFF PASS qnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN qnt-1.4 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS qnt-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Release 2.0 is signed off: ``qnt-fast`` passes in ``func``, ``shift`` and
``capture`` at SS, TT and FF, and its ``record`` check wrote 23 figures to
``runs/signoff.csv`` (the rows ``qnt-fast``). Release 1.0's 22 rows and
release 1.4's 23 were written again with the same values.

Release 1.4's verdict is open on the three rows of ``signoff/pending``, as
in run 023. The machine's notes ask for every 'tool:' row to be tried
again; this run is that try, with sign-off 1.6d, and it gives the same
counts: the frozen check's 72 V1 vias as changes of ``layer/M1``, and the
goals' 3 cells added and 3 removed. ``make eco14-masks`` ran in the same
run (``eco14-checks``) and passed. Release 1.4's routed layout is
byte-identical to run 023's (``final.def`` md5 56c8434e).

Release 2.0's layout was built again from an empty folder. Its flow's
figures at every stage, its sign-off's figures and every figure of the
project's own checks equal run 025's, and ``make readme-picture`` on
run 026's layout gives a picture byte-identical to the one that run 025
committed (``doc/layout.png``). Run 025's layout is not kept, so the
layouts were not compared byte by byte; run 026's ``final.def`` has md5
f080911f and its GDS 86c9b57a.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
   * - Synthesis and layout of release 1.0
     - 17:03
     - 2.3 min
   * - Sign-off of release 1.0 (``qnt``) and its own checks
     - 17:05
     - 17.7 min
   * - Syntheses of releases 1.1 and 1.4, the four ECOs
     - 17:23
     - 1.1 min
   * - Sign-off of release 1.4 (``qnt-1.4``)
     - 17:24
     - 15.6 min
   * - Own checks on release 1.4
     - 17:40
     - 10.9 min
   * - Views of release 1.0 and their checks
     - 17:51
     - 19.4 min
   * - Views of release 1.4 and their checks
     - 18:10
     - 22.4 min
   * - Synthesis and layout of release 2.0, GDS and routed checks
     - 18:32
     - 2.8 min
   * - Sign-off of release 2.0 (``qnt-fast``)
     - 18:35
     - 18.4 min
   * - Own checks on release 2.0, testbench on the routed netlists, proof
     - 18:54
     - 13.8 min
   * - Views of release 2.0, their checks and the footprint check
     - 19:08
     - 23.7 min

The start times come from the build folder's file times; the total is the
run's own count.

.. list-table:: Release 2.0 in run 026 against release 1.4 (run 023), ps at SS / TT / FF
   :header-rows: 1

   * - Figure
     - Release 1.4 at 673.4 ps
     - Release 2.0 at 612.1 ps
   * - ``func`` setup
     - +17.2 / +131.6 / +171.3
     - +11.5 / +88.0 / +121.7
   * - ``func`` and ``shift`` hold
     - +34.0 / +21.3 / +14.2
     - +27.7 / +17.5 / +11.6
   * - ``shift`` setup
     - +354.0 / +466.8 / +524.0
     - +295.8 / +406.2 / +462.1
   * - ``capture`` setup
     - +61.1 / +109.9 / +135.4
     - +66.5 / +112.9 / +137.5
   * - ``capture`` hold
     - +34.0 / +21.3 / +14.0
     - +27.7 / +17.5 / +11.6
   * - Port registers about the mean ``clk`` arrival
     - within 33.7
     - 10.8 / 11.3 / 12.1 (limit 30.6)
   * - ``clk`` insertion and skew at SS (own check)
     - 218.2, 26.8
     - 227.3, 41.1
   * - ``ring_clk`` insertion and skew at SS (own check)
     - 171.4, 12.3
     - 178.1, 15.0
   * - Boundary, worst arc in ``func``
     - 3.3 / 1.9 / 1.6
     - 3.05 / 1.60 / 1.20
   * - Placed cells, synthesis cells, cell area
     - 86,540, 70,457, 13,280.9 um2
     - 85,912, 70,355, 13,207.4 um2
   * - SLVT share
     - 5.6%
     - 10.50%
   * - Power, IR drop at SS (sign-off)
     - 141.66 mW, 1.63%
     - 151.47 mW, 1.70% (10.74 mV on VDD; VSS 1.62%)

The worst ``func`` setup path at SS is ``u_read_ctrl.sel_group[1]`` to
``u_select.u_tracker.left_qp[1]``, at TT the weight path
``u_weight.scale_2[2]`` to ``u_weight.product_low[167]``, and the worst
hold in every mode the scan connection from ``g_lane[1].u_lane.rate_sum[3]``
to the scan input of ``g_lane[2].u_lane.rate_sum[6]``; the output setup at
every corner is ``u_reset_core.stage2_n`` to ``res_valid`` (+24.1 ps at SS),
as in run 025.

.. list-table:: Own checks of release 2.0 in run 026
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset, synthesized and routed netlists
     - both pass; the copy without the reset of phase fails
   * - clock tree, ``clk`` and ``ring_clk``
     - 227.3 ps and 41.1 ps; 178.1 ps and 15.0 ps, within 380 and 60 ps
   * - SLVT share
     - 10.50%, within 25%
   * - pass-through
     - ``scan_en_out`` 163.7 ps, ``test_mode_out`` 138.8 ps, within 250
       ps; fails at 150 ps
   * - scan shift, scan capture
     - all 17 chains shift (17,895 flops, 106 tied-off spare flops on no
       chain); 17,895 flops take D in 27 patterns, 45 clock gates opened;
       both capture fault cases fail
   * - power at SS, TT, FF
     - 153.6 / 160.1 / 172.9 mW on the routed netlist, workload at 128.00
       cycles a candidate
   * - floorplan
     - every item passes; 61.57% at the start, 18 SRAMs, 18,001 scan
       flops, none plain
   * - spare check
     - 53 groups, 795 cells, farthest register 29.97 um, revision 0x20
       from the layout; the copies without the first or last group and
       with two tie nets joined fail
   * - testbench on the routed netlist
     - ``malformed``, ``error_addr`` and ``workload`` pass, ID 514e5420;
       on release 1.4's netlist all three fail on the ID alone (2
       mismatches each)
   * - proof of the routed netlist against release 2.0's RTL
     - EQUIVALENT, exit 0, with ``scan_en`` at 0 and the scan outputs
       taken off
   * - views
     - models within 10 ps of flat timing at every corner (``func`` 3.05
       / 1.60 / 1.20 ps; ``capture`` passes at each corner), and a model
       with the capture setup of ``rst_n`` moved 20 ps fails; the views'
       18 figures equal sign-off's; abstract against the GDS (266.004 x
       166.32 um, 475 pins) and its failing case; two copies abutted, 68
       pin pairs and the M9 straps meet, no DRC marker at the seam, seam
       hold +154.9 ps at FF (``func``, ring); chain description as the
       netlist and its two failing cases
   * - footprint against release 1.4's abstract
     - passes: outline and 475 pins with the same direction, layer,
       shape and place; the copy with ``ring_in_valid`` moved fails at
       that pin alone

CI on the same commit ran the release 2.0 runs that the release run
leaves out, and passed: the testbench's 12 runs on the RTL at 612.1 ps
with the run at 0.6734 ns failing, as it must (``make fast-bench-clock``
and its failing case), the five hand mutants of ``ERROR_ADDR`` and the
revision, all caught (``make fast-bench-mutants``), and the proof of the
placed netlist (``make fast-equiv-place``). The spare reach report
(``make fast-spare-reach``) ran on run 026's layout and sign-off's timing
after the run, and gives run 025's figures: 80.7% of the ``clk`` data
inputs (13,605 of 16,861) reach a spare group and back within their
slack, all 1,573 of ``ring_clk``, 50.1% of the cost unit's, and the QP
tracker's tightest input, ``u_select.u_tracker.left_qp[1]``, is 69.0 ps
short. Sign-off's own coverage (99.26% lines, 98.62% branches) and mutants
(100% and 95%, one control survivor) ran in this run.
