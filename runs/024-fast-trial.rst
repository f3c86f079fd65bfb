Fast speed grade trial
======================

Run 024 tries release 2.0's plan before any of its own work: release 1.4's
RTL, with the revision set to 0x20, synthesized at 612.1 ps and laid out
in release 1.4's die with release 1.0's layout scripts and settings
unchanged. It decides that release 2.0 needs no RTL change, and that its
layout flow needs a capture-mode hold stage. It is not a release run.

The run was made on commit f1fa151, with the QP loop's paths added to
``fast/report_units.tcl`` and the capture-mode hold stage
(``flow/capture.tcl``) in the working copy. The make targets and the
sign-off run, with the time that each took:

.. list-table::
   :header-rows: 1

   * - Step
     - Took
   * - ``make fast-synth``: the patched copy in ``build/fast/src`` and its
       synthesis at 612.1 ps
     - 42 s
   * - ``make fast-report``: floorplan, grid, taps, scan swap and
       placement (44 s of stages, 40 s of them placement), the floorplan
       check and the placement report
     - 59 s
   * - ``make fast-backend``: scan stitching 4 s, clock tree 51 s, global
       routing 20 s, detailed routing 15 s, timing ECO 26 s, finish 2 s,
       GDS and picture
     - 150 s
   * - ``fast/report_units.tcl`` in the layout tool on three threads, with
       ``FLOW_STAGE=place`` and ``FLOW_STAGE=eco``
     - not timed
   * - ``signoff run signoff/qnt_fast.toml --only
       slack,clocks,electrical,sdc,constrained,exceptions -j 4 --out
       build/signoff/fast-trial``
     - 1,662 s (slack 582 s, electrical 580 s, the SDC audits the rest)
   * - ``flow/capture.tcl`` on a copy of the routed layout, then the flow's
       routed figures of that copy
     - not timed

``make fast-backend`` ran release 1.0's stage list, so the trial's layout
has no capture-mode hold stage and no spare groups.

Sign-off's lines
----------------

.. code-block:: text

   signoff 1.6d: qnt-fast (block, asap7)
   FAIL  electrical   18 of 19 items passed, 580 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
           note: neither Liberty nor the SDC limits fanout
   FAIL  slack        51 of 54 items passed, 582 s
           fail hold/capture/SS: -0.068418 ns (at least 0), scan_en to u_level_buf.rd_data[2]$_DFF_P_/SE; 4 of 55443 endpoints miss, by 0.2284 ns in all
           fail hold/capture/TT: -0.058224 ns (at least 0), scan_en to u_level_buf.rd_data[2]$_DFF_P_/SE; 16 of 55443 endpoints miss, by 0.2113 ns in all
           fail hold/capture/FF: -0.055424 ns (at least 0), scan_en to u_level_buf.rd_data[2]$_DFF_P_/SE; 36 of 55443 endpoints miss, by 0.4643 ns in all
           note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  exceptions   3 of 3 items passed, 1661 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/qnt_capture.sdc:52, constraints/qnt_capture.sdc:54
   PASS  constrained  26 of 26 items passed, 1662 s
   PASS  clocks       24 of 24 items passed, 1662 s
   PASS  sdc          33 of 33 items passed, 1662 s
   figures: period_ns=0.6121 setup_slack_ns=0.011501 hold_slack_ns=-0.068418 timed_endpoints=1.3106e+05 exceptions=18 excepted_endpoints=4295 max_delays_ns=0.6121 multicycles=1
   SIGNOFF FAIL qnt-fast (not signed off): 4 passed; failed: slack, electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, rebuilt, levels, goals, faults, record

Only slack and electrical fail. Setup passes in all three modes and hold
in ``func`` and ``shift``, at every corner, and the clock checks pass,
among them the port registers' window of 30 ps about the mean arrival.
The exceptions check names the two capture exceptions that need the
project's own proof, as in release 1.4 (``make report-exceptions``).

Before and after
----------------

Release 1.4 keeps release 1.0's placement and routing, so its flow figures
are release 1.0's (run 012). Where no record of release 1.4 or 1.0 holds a
stage's figure, the row says so. Slacks are in ps, setup at SS unless the
row names a corner.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage and figure
     - Release 1.4 at 673.4 ps
     - Trial at 612.1 ps
   * - Synthesis: cells, registers, area
     - 70,457, 17,895, 24,879.6 um2 (run 023)
     - 70,373, 17,895, 24,885.5 um2
   * - Synthesis: estimate of the clock, SLVT share
     - met with 0 ps to spare, 13.5%
     - missed by 35 ps, 16.0%
   * - Floorplan: utilization at the start
     - 61.78% (run 012)
     - 61.57%, die fixed at 266.004 x 166.320 um
   * - Placement: utilization, worst setup (ideal clocks)
     - 62.40% (run 012), slack not recorded
     - 62.51%, +8.5 (+15.5 on global routes), hold +21.2, 78,452 logic
       cells, 10.8% SLVT
   * - Clock tree: setup before and after repair
     - not recorded
     - -61.2, then -33.4; hold at FF -25.4, then +15.0
   * - Clock tree: ``clk`` insertion and skew (the stage's estimate)
     - not recorded
     - largest 247.5 ps, skew 46.8 ps
   * - Global routing: setup before and after repair
     - not recorded
     - -36.7, then -19.9 (TNS -2,126.1); overflow 3 tracks, no edge short
   * - Detailed routing: setup, hold at FF, router violations
     - not recorded
     - -21.8, +11.7, 0
   * - Timing ECO (router's extraction): setup, hold at FF
     - +9.9 (run 012)
     - +9.1, +11.9; 2,404 cells changed, 0 router violations, 0 slew
       and capacitance violations
   * - Cells, SLVT share
     - 86,540 placed cells at sign-off with 765 spares, 5.6%
     - 85,026 after the ECO, no spares, 10.6% (9,019)
   * - ``clk`` insertion and skew at SS after routing
     - 218.2 ps, 26.8 ps (own check)
     - 227.3 ps (mean 213.9 ps), 41.1 ps (flow's extraction)
   * - ``ring_clk`` insertion and skew at SS after routing
     - 171.4 ps, 12.3 ps (own check)
     - 178.1 ps, 15.0 ps (flow's extraction)
   * - Sign-off: ``func`` setup SS / TT / FF
     - +17.2 / +131.6 / +171.3
     - +11.5 / +88.4 / +122.4
   * - Sign-off: ``func`` and ``shift`` hold SS / TT / FF
     - +34.0 / +21.3 / +14.2
     - +27.7 / +17.3 / +11.1
   * - Sign-off: ``shift`` setup SS / TT / FF
     - +354.0 / +466.8 / +524.0
     - +295.8 / +406.2 / +462.1
   * - Sign-off: ``capture`` setup SS / TT / FF
     - +61.1 / +109.9 / +135.4
     - +59.9 / +108.6 / +134.0
   * - Sign-off: ``capture`` hold SS / TT / FF
     - +34.0 / +21.3 / +14.0
     - -68.4 / -58.2 / -55.4
   * - Sign-off: electrical
     - passes
     - fails on the port buffer of ``scan_en``
   * - Power and static drop at SS
     - 141.66 mW, 1.63% (run 023)
     - not run

Sign-off's worst paths of the trial: ``func`` setup at SS
``u_read_ctrl.sel_group[1]`` to ``u_select.u_tracker.left_qp[1]``, at TT
and FF ``u_reset_core.stage2_n`` to ``res_valid``; hold at FF in ``func``
and ``shift`` ``u_cost.rate_half_1[1][7]`` (an SLVT flop) to the scan
input of ``u_cost.partial_6[0]``; ``shift`` setup
``u_ring.xfer_is_weight`` to ``u_cfg_rx.wt_valid``, the crossing bound;
``capture`` setup ``scan_en`` to ``scan_en_out``.

Worst paths by unit
-------------------

``fast/report_units.tcl`` gives the worst setup slack of each unit in
``func`` at SS, with the number of its ends under 60 ps. At placement it
times on the placement estimate with ideal clocks, and after the timing
ECO on the router's extraction with propagated clocks. Slacks in ps.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 12 44

   * - Unit
     - Placement
     - After the ECO
     - Ends under 60 ps, after the ECO
     - Worst end after the ECO
   * - ``g_lane[0]``
     - +16.3
     - +13.3
     - 104
     - ``square_cross_8[14]``
   * - ``g_lane[1]``
     - +22.2
     - +10.5
     - 119
     - ``rounded_3[28]``
   * - ``g_lane[2]``
     - +23.0
     - +10.8
     - 121
     - ``error_sum[36]``
   * - ``g_lane[3]``
     - +21.3
     - +10.3
     - 108
     - ``rounded_3[34]``
   * - ``g_lane[4]``
     - +20.5
     - +10.2
     - 106
     - ``square_cross_8[13]``
   * - ``g_lane[5]``
     - +20.1
     - +10.5
     - 104
     - ``square_cross_8[14]``
   * - ``g_lane[6]``
     - +19.9
     - +9.1
     - 96
     - ``product_low_2[22]``
   * - ``g_lane[7]``
     - +21.4
     - +10.9
     - 106
     - ``square_cross_8[13]``
   * - ``u_cost``
     - +18.5
     - +10.2
     - 329
     - ``cost_mid_3[15]``
   * - ``u_weight``
     - +16.0
     - +10.5
     - 361
     - ``product_low[69]``
   * - ``u_select``
     - +22.1
     - +10.9
     - 364
     - ``group_qp[2]``
   * - ``u_select.u_tracker``
     - +23.0
     - +10.6
     - 14
     - ``left_qp[1]``
   * - ``u_read_ctrl``
     - +27.6
     - +13.9
     - 316
     - ``sel_block[17]``
   * - ``u_coef_in``
     - +26.6
     - +10.2
     - 3
     - ``set_error[0]``
   * - ``u_east``
     - +35.3
     - +57.5
     - 2
     - ``slot_free[5]``
   * - Port ``lvl_valid``
     - +8.5
     - +8.6
     - 1
     - from ``u_reset_core.stage2_n``
   * - Port ``res_valid``
     - +9.8
     - +7.7
     - 1
     - from ``u_reset_core.stage2_n``
   * - Port ``coef_ready``
     - +19.9
     - +15.8
     - 1
     - from ``u_reset_core.stage2_n``
   * - Port ``lvl_data``
     - +40.4
     - +30.8
     - 41
     - ``lvl_data[99]``
   * - Ports ``res_qp``, ``res_dqp``, ``res_error``, ``res_winner``,
       ``res_coded``
     - +49.7 (``res_qp``), the others above 60
     - +40.9 to +55.7
     - 18
     - ``res_qp[5]``
   * - From the ``coef_*`` inputs
     - +159.0
     - +106.4
     -
     - ``coef_qp[0]`` to ``in_qp[0]``
   * - Crossings ``clk`` to ``ring_clk``
     - +495.6
     - +491.0
     -
     - ``u_cfg_rx.xfer_ack`` to ``u_ring.u_sync_ack.stage1``
   * - Crossings ``ring_clk`` to ``clk``
     - +342.5
     - +287.5
     -
     - ``u_ring.xfer_is_weight`` to ``u_cfg_rx.wt_valid``
   * - QP loop, decision registers to neighbour registers
     - +79.5
     - +65.1
     -
     - ``u_select.write_valid`` to ``left_qp[3]``
   * - Any path to the neighbour registers
     - +23.0
     - +10.6
     -
     - ``u_read_ctrl.sel_group[1]`` to ``left_qp[1]``

Every unit closes after the ECO with at least +9.1 ps and every output
with +7.7 ps, and sign-off's extraction reads the layout 2.4 ps better at
its worst. Synthesis had
estimated -34.6 ps on ``u_cost.scale_2[2]`` to
``u_cost.distortion_low_3[25]``, -34.5 ps on a lane's ``product_mid_2``
and -34.0 ps on a lane's ``rate_sum`` into ``u_cost.rate_half_1``. The
placement's repair closed them, and the clock tree and global routing
opened paths of up to -61.2 and -36.7 ps, which their repair and the
timing ECO closed. The QP loop keeps +65.1 ps, and the specification's
section Fast speed grade splits it into its stages.

Capture hold and the port buffer
--------------------------------

The trial misses hold in ``capture`` only, at two kinds of endpoint, the
same two that release 1.1 missed in run 015. Release 1.0's flow times
``func`` alone, and release 1.2 repaired these ends with hold cells placed
by an ECO on release 1.1's layout, which a layout built afresh does not
have.

* Three scan enables, of ``u_level_buf.rd_data[1]``, ``[2]`` and ``[4]``,
  hang on the ``scan_en`` port's own net (level 0 of the stitch stage's
  enable tree, one net with 3 enable pins). In ``capture`` ``scan_en`` may
  change at the mean ``ring_clk`` arrival, which sign-off takes at a
  reference register clocked at 146.9 ps at SS. It reaches these pins at
  165.8 ps, while their ``clk`` arrives at 223.7 ps, so hold misses by
  68.4 ps. The same net fails sign-off's port buffer rule, because
  ``scan_en`` switches in ``capture``. The other enables pass through up
  to 15 buffer levels of the enable tree.
* The first stage of the core reset synchronizer takes ``rst_n`` through
  one input buffer: -24.2, -25.2 and -26.3 ps at SS, TT and FF. At FF the
  first stage of the ring reset synchronizer misses too (-3.7 ps, +6.0 ps
  at SS), and so do scan enables one buffer into the enable tree
  (-12.8 ps at ``u_level_buf.rd_data[41]``).

The capture-mode hold stage (``flow/capture.tcl``, settings in
``fast/settings.tcl``) was tried on a copy of the routed layout. It times
``capture`` on the router's extraction at SS and FF, moves the scan
enables on the port's net behind one ``BUFx4`` at the port, repairs the
ends that miss hold at either corner to 12 ps, mends slew, and routes the
nets that it touched again.

.. code-block:: text

   flow: capture ss setup wns 27.2 tns 0.0 hold wns -70.5 tns -235.5
   flow: capture ff setup wns 114.5 tns 0.0 hold wns -57.8 tns -534.3
   flow: 3 scan enables moved behind a buffer at the scan_en port
   flow: capture changed 14 cells and unrouted 26 nets
   flow: 0 router violations
   flow: 0 unrouted nets
   flow: extracted_capture ss setup wns 34.0 tns 0.0 hold wns 29.0 tns 0.0
   flow: extracted_capture ff setup wns 118.0 tns 0.0 hold wns 12.1 tns 0.0
   flow: final ss setup wns 9.1 tns 0.0 hold wns 29.0 tns 0.0
   flow: final ff setup wns 115.4 tns 0.0 hold wns 12.1 tns 0.0
   flow: final clk at ss over 16357 sinks: insertion mean 213.9 max 227.3 min 186.2, skew 41.1 ps, SRAMs 186.2 to 195.6
   flow: 85039 cells, 9021 SLVT (10.6 %)

The hold repair found 44 ends under its margin of 12 ps at SS or FF and
fixed them with 12 hold buffers, so the stage added 13 cells with the port
buffer. ``func`` keeps +9.1 ps at SS and +12.1 ps hold at FF, with the
clock tree as it was. Sign-off was not run on the copy, so its capture
hold and its port buffer rule are not yet seen to pass.

Reports read afterwards on the same layout
------------------------------------------

The specification's section Fast speed grade needed figures that the logs
lack. They were read in the layout tool on four threads from the trial's
database after the timing ECO and its extraction, at SS in ``func``, in
sessions that wrote nothing into the layout's folder.

* Worst setup path into each pipeline stage of the lanes, the cost unit
  and the weight store, and the full path of each group: lanes' step
  products +9.1 ps (``g_lane[6]``, ``ws_1[1]`` to ``product_low_2[22]``),
  rounded sums +10.3 ps, cost products +10.2 ps, weight step products
  +10.5 ps.
* Clock arrival at the port registers: 182 registers behind the
  ``coef_*`` inputs, 132 in front of ``lvl_*``, 20 in front of ``res_*``
  and 2 in front of ``coef_ready``, all 5.4 ps before to 11.6 ps after the
  tree's mean of 213.9 ps. The 16,339 registers alone span 198.7 to
  227.3 ps (28.6 ps), and the SRAM clock pins 186.2 to 195.6 ps.
* The kit's leakage at SS, each cell's state-independent figure, summed
  over the placed cells: 3.942 mW, of which 1.115 mW in the 9,019 SLVT
  cells, which as LVT cells would leak 0.175 mW. The same sum on release
  1.4's routed layout of run 023 (``final.def`` md5 56c8434e) gives
  3.635 mW, with 0.756 mW in its 4,818 SLVT cells, where sign-off measured
  3.42 mW.

Not run
-------

* No spare groups. The trial's layout has none, so its utilization after
  the ECO, 64.0% by the placer's count, lacks their 90 um2 or so, and the
  spare check and reach report were not run.
* No whole sign-off: function, equivalence, placement, routing, DRC, LVS,
  antennas, the grid, power and static drop were not checked. The
  specification's power and drop at 612.1 ps are estimates scaled from
  run 023.
* None of the project's own checks: clock tree, SLVT share, pass-through,
  scan shift and capture, four-state reset, the testbench on the routed
  netlist, the views, the boundary check and the footprint check.
* The capture-mode hold stage ran on a copy only, without sign-off.
