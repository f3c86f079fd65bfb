Release 1.3
===========

Run 020 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 40dfe75, with an empty build folder, started 23:21 and ended with
exit 0 after 6,776 s (112.9 min). It rebuilt release 1.0 from its frozen RTL and
scripts and signed it off again with its released configuration (``func``
and ``shift``), ran the project's own checks on it, made the ECOs of
releases 1.1, 1.2 and 1.3 in turn, each on the routed layout of the one
before, signed release 1.3 off in ``func``, ``shift`` and ``capture`` with
``signoff/qnt_1_3.toml``, ran the project's own checks on it, and built
the views of release 1.0 and of release 1.3 with their checks. CI on the
same commit ran beside its first 14 minutes and slowed both.

.. code-block:: text

   SIGNOFF PASS qnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qnt-1.3: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
   * - Synthesis and layout of release 1.0
     - 23:21
     - 4.3 min
   * - Sign-off of release 1.0 (``qnt``) and its own checks
     - 23:26
     - 21 min
   * - Syntheses of releases 1.1 and 1.3, the three ECOs
     - 23:47
     - 2 min (release 1.3's ECO 16 s)
   * - Sign-off of release 1.3 (``qnt-1.3``)
     - 23:49
     - 20 min
   * - Own checks on release 1.3
     - 00:09
     - 5.5 min
   * - Views of release 1.0 and their checks
     - 00:15
     - 30 min
   * - Views of release 1.3 and their checks
     - 00:44
     - 32 min

The release 1.3 layout is byte-identical to run 019's (``final.def`` md5
d20e90aa), and every figure of its sign-off equals run 019's.

The third ECO against its targets
---------------------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 102 changes
   PASS  goals        6 of 6 items passed
   figures: cells_added=787 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=148

Targets 787, 0, 0 and 148, met exactly. The ECO placed 795 cells (787 with
a signal net, and the eight open halves of the revision pairs), took 3,338
fill cells out, and routed with 0 router violations and 0 unrouted nets,
in 16 s.

Slack
-----

Worst slack in ps from sign-off, with its extraction and 5% OCV, against
release 1.2 (run 018).

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Release
     - SS
     - TT
     - FF
   * - func setup
     - 1.2
     - +17.2
     - +132.1
     - +172.2
   * - func setup
     - 1.3
     - +17.2
     - +132.0
     - +172.0
   * - func and shift hold
     - both
     - +34.0
     - +21.3
     - +14.2
   * - shift setup
     - 1.2
     - +354.2
     - +466.9
     - +524.0
   * - shift setup
     - 1.3
     - +354.1
     - +466.9
     - +524.0
   * - capture setup
     - both
     - +61.1
     - +109.9
     - +135.4
   * - capture hold
     - both
     - +34.0
     - +21.3
     - +14.0

Release 1.3's worst paths: func setup at SS ``u_cost.rate_2[6]`` to
``u_cost.cost_low_3[26]``, at TT and FF ``u_reset_core.stage2_n`` to
``lvl_valid``; hold at SS and TT ``g_lane[1].u_lane.product_low_2[7]`` to
the SI of ``g_lane[1].u_lane.offset_2[4]`` in every mode, at FF
``g_lane[7].u_lane.product_low_2[11]`` to the SI of
``u_read_ctrl.bf_lambda[7][25]`` (func, shift) and ``scan_en`` to the SE of
``g_lane[0].u_lane.product_high_2[21]`` (capture); shift setup
``u_ring.xfer_is_weight`` to ``u_cfg_rx.wt_valid`` at SS and to the enable
of ``u_cfg_rx.u_gate_weight`` at TT and FF; capture setup ``scan_en`` to
``scan_en_out``.

Cells, power and drop
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 018)
     - Release 1.3 (run 020)
   * - Synthesized cells of the release's RTL
     - 72,366
     - 74,016
   * - Placed cells
     - 85,745
     - 86,540
   * - Cell area without fill, decap and taps (um2)
     - 13,188.6
     - 13,280.9
   * - Utilization
     - 63.97%
     - 64.19%
   * - Leakage at SS
     - 3.420 mW
     - 3.421 mW
   * - Power at SS, workload
     - 141.65 mW
     - 141.65 mW
   * - Static IR drop at SS
     - 1.63% (10.26 mV)
     - 1.63% (10.26 mV)
   * - Wire length, vias
     - 547,193 um, 807,559
     - 548,010 um, 810,548

Own checks on release 1.3
-------------------------

.. code-block:: text

   check: PASS routed netlist                          (four-state reset check; its failing case fails)
   check: pass insertion 218.2 ps within 380 ps
   check: pass skew 26.8 ps within 60 ps
   check: pass SLVT share 5.57 % within 25 %
   check: pass scan_en to scan_en_out 170.9 ps within 250 ps
   check: pass test_mode to test_mode_out 97.3 ps within 250 ps
   check: PASS the pass-through check fails on scan_en at a limit of 150 ps
   scan_shift: PASS every chain shifts
   scan_capture: PASS 17887 flops captured D or held their value in 29 patterns, 17887 of them with D != SI (41 s)
   check: pass scan_flops: 17989 scan flops, 0 plain flops, 0 with an open scan enable
   check: PASS 51 spare groups of 15 cells, distance rule of 30 um, revision 0x13
   check: PASS the spare check fails on the copy without spare_g00
   check: PASS the spare check fails on the copy without spare_g50
   malformed        36 s  BENCH PASS, ID read 514e5413
   bench: PASS malformed fails on the ID 514e5401 of build/eco12/flow/final.v (2 mismatches)
   reach: clk                     16861 inputs,  14454 ( 85.7%) within their slack
   reach: ring_clk                 1565 inputs,   1565 (100.0%) within their slack
   reach: u_select.u_tracker.: least margin -78.5 ps at u_select.u_tracker.above_qp[6]$_DFFE_PP_, slack 55.5 ps, group 22.0 um away

The scan shift and capture checks count the 102 spare flip-flops as tied
off and on no chain. The spare check measured every register within
29.59 um of a tie cell and the widest group at 4.32 um. The patched
testbench's own 11 runs passed in CI on the same commit.

Views
-----

Release 1.3's views (``build/eco13/flow/views``) and their checks:

.. code-block:: text

   views: wrote build/eco13/flow/views/qnt_scan_chains.json, 17 chains of 17887 scan flops
   boundary: ss capture compared 1912 arcs, worst difference 9.56 ps at setup ring_rst_n ring_clk rise fall, 0 over 10 ps
   boundary: pass at ss tt ff, every arc within 10 ps in each mode that times it
   boundary: PASS the check fails on the capture setup of rst_n moved by 20 ps, at that arc alone
   views_slack: PASS 18 figures within 1 ps of sign-off
   lef_pins: PASS size 266.004 by 166.32 and 475 pins in 695 shapes agree
   lef_pins: the check failed on the moved pin clk, as it must
   abutment: pass drc: the seam adds no marker of the kit's deck
   abutment: pass ring hold: 49 paths over 49 of 49 seam nets, worst slack 158.1 ps
   exceptions: 18 exceptions as written, 4295 endpoints over 3 modes

The boundary check's worst arcs, model against the macro, are 3.29, 1.89
and 1.59 ps in ``func`` and 9.56, 6.26 and 4.76 ps in ``capture`` at SS,
TT and FF (release 1.2: 3.29, 2.22, 1.47 and 8.87, 6.26, 4.76 ps). The
capture figure at SS moved from the setup of ``rst_n`` to that of
``ring_rst_n`` and grew by 0.7 ps, which stays under the 10 ps limit; the
ECO's decode hangs one gate on the ring reset net, which ``ring_rst_n``
drives through the bypass in ``capture``. The abstract is byte-identical
to release 1.2's. The models keep their 473 pins and 972 arcs; their area
grows from 27,231.0 to 27,323.3 um2 with the new cells, and their
insertion figures move by at most 0.1 ps. The chain check found the 17
chains of 17,887 flops as described and the 102 spare flip-flops on no
chain, and failed on the copies with two cells swapped and with one
inversion flipped, at those places alone. Release 1.0's views (``build/flow/views``)
passed their checks: boundary arcs within 3.25, 2.20 and 1.46 ps in
``func`` and 8.78, 6.26 and 4.72 ps in ``capture``, with its failing case;
12 views-slack figures within 1 ps; abstract against the GDS with its
failing case; seam DRC clean, ring seam hold +158.1 ps; 15 exceptions over
3,444 endpoints; the chain description (17 chains, no spare flops) with
its failing cases.

Not run here: the project's proof of release 1.3's routed netlist against
its RTL (``make eco13-equiv``), which CI on commit 40dfe75 ran (EQUIVALENT),
and release 1.2's configuration, which ``make eco12-signoff`` still runs.
