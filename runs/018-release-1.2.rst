Release 1.2
===========

Run 018 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 8a5cb23, with an empty build folder, started 19:51 and ended with
exit 0 after 4,595 s (76.6 min). It rebuilt release 1.0 from its frozen
RTL and scripts and signed it off again with its released configuration
(``func`` and ``shift``), ran the project's own checks on it, made release
1.1's ECO and release 1.2's on that, signed release 1.2 off in ``func``,
``shift`` and ``capture`` with ``signoff/qnt_1_2.toml``, ran the project's
own checks on it and built its hand-off views with their checks. It
repeats run 017 with the crossing entry fixed; every figure of release
1.2's sign-off equals run 017's.

.. code-block:: text

   SIGNOFF PASS qnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qnt-1.2: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
   * - Synthesis and layout of release 1.0
     - 19:51
     - 3 min
   * - Sign-off of release 1.0 (``qnt``)
     - 19:54
     - 16.3 min
   * - Own checks on release 1.0, both ECOs
     - 20:10
     - 3.6 min (release 1.2's ECO 14 s)
   * - Sign-off of release 1.2 (``qnt-1.2``)
     - 20:14
     - 21.5 min
   * - Own checks on release 1.2, views and their checks
     - 20:35
     - 32 min

The second ECO against its targets
----------------------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        6 of 6 items passed
   figures: cells_added=3 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

Targets 3, 0, 0 and 6, met exactly. The ECO chose ``HB4xp67`` for the scan
enable and the core reset and ``HB3xp67`` for the ring reset, took 522 fill
cells out and put 511 back, and routed with 0 router violations and 0
unrouted nets.

Slack
-----

Worst slack in ps from sign-off, with its extraction and 5% OCV.

.. list-table::
   :header-rows: 1

   * - Mode and check
     - SS
     - TT
     - FF
   * - func setup, release 1.1 (run 014)
     - +17.2
     - +131.9
     - +172.0
   * - func setup, release 1.2
     - +17.2
     - +132.1
     - +172.2
   * - func and shift hold, both
     - +34.0
     - +21.3
     - +14.2
   * - shift setup, both
     - +354.2
     - +466.9
     - +524.0
   * - capture setup, release 1.1 (run 015, first draft of the constraints)
     - +55.2
     - +102.3
     - +128.2
   * - capture hold, release 1.1 (run 015, first draft)
     - -18.4
     - -15.3
     - -22.2
   * - capture setup, release 1.2
     - +61.1
     - +109.9
     - +135.4
   * - capture hold, release 1.2
     - +34.0
     - +21.3
     - +14.0

Capture's worst paths:

* Setup at SS, TT and FF: ``scan_en`` to ``scan_en_out``, the pass-through
  against its 0.25 ns share.
* Hold at SS and TT: the scan connection
  ``g_lane[1].u_lane.product_low_2[7]`` to ``g_lane[1].u_lane.offset_2[4]``
  SI, as in ``func`` and ``shift``.
* Hold at FF: ``scan_en`` through the new hold cell to the SE of
  ``g_lane[0].u_lane.product_high_2[21]``, +14.0 ps.

``scan_en`` and the reset pins in capture, from the endpoints whose worst
path starts at each:

.. list-table::
   :header-rows: 1

   * - Input
     - Endpoints
     - Setup at SS
     - Hold at FF
   * - ``scan_en``
     - 17,932 scan enables and ``scan_en_out``
     - +289.9 (``u_ring.g_weight[3].sub_word[8]`` SE)
     - +14.0 (``g_lane[0].u_lane.product_high_2[21]`` SE)
   * - ``rst_n``
     - 2,346
     - +2,723.6 (``lvl_valid``)
     - +32.9 (``u_reset_core.stage1_n``)
   * - ``ring_rst_n``
     - 732
     - +1,280.9 (``ring_out_valid``)
     - +25.1 (``u_reset_ring.stage1_n``)

Other figures of release 1.2: 85,745 placed cells, cell area 13,188.6 um2,
64.0% utilization, power at SS 141.65 mW with the SRAMs' estimate of
110.3 mW, static drop 1.63% (10.3 mV), 0 DRC markers judged, clock latency
195.2 ps and skew 16.4 ps as sign-off reads them, 18 exceptions over 4,295
endpoints (``func`` 12 / 1,742, ``shift`` 11 / 1,702, ``capture`` 3 / 851),
128.00 cycles a candidate, mutants 30 of 30 and 19 of 20, coverage lines
99.256% and branches 98.603%.

Own checks and views
--------------------

.. code-block:: text

   scan_capture: PASS 17887 flops captured D or held their value in 29 patterns, 17887 of them with D != SI (37 s)
   check: PASS the capture check fails on the copy with the SE pin of g_lane[3].u_lane.clipped_5[7]$_DFF_P_ tied high
   check: PASS the capture check fails with scan_en high through capture
   check: pass scan_en to scan_en_out 170.8 ps within 400 ps
   check: pass test_mode to test_mode_out 97.3 ps within 400 ps
   check: pass insertion 218.2 ps within 380 ps
   check: pass skew 26.7 ps within 60 ps
   check: pass SLVT share 5.62 % within 25 %
   boundary: ss func compared 1736 arcs, worst difference 3.29 ps at output_max ring_out_valid ring_clk rise rise, 0 over 10 ps
   boundary: ss capture compared 1912 arcs, worst difference 8.87 ps at setup rst_n clk rise fall, 0 over 10 ps
   boundary: tt capture compared 1912 arcs, worst difference 6.26 ps at setup rst_n clk rise fall, 0 over 10 ps
   boundary: ff capture compared 1912 arcs, worst difference 4.76 ps at setup rst_n clk rise fall, 0 over 10 ps
   boundary: pass at ss tt ff, every arc within 10 ps in each mode that times it
   boundary: PASS the check fails on the capture setup of rst_n moved by 20 ps, at that arc alone
   views_slack: PASS 18 figures within 1 ps of sign-off
   lef_pins: PASS size 266.004 by 166.32 and 475 pins in 695 shapes agree
   lef_pins: the check failed on the moved pin clk, as it must
   abutment: skew allowance ring_clk over func FF, shift FF, func SS, shift SS: north copy late by at most 158.2 ps (hold, func FF), south copy late by at most 2210.2 ps (setup, shift SS)
   exceptions: 18 exceptions as written, 4295 endpoints over 3 modes

The four-state reset check and its failing case, the scan shift check,
the floorplan and scan check and the two-copy DRC and pin checks passed as
well. The abstract is byte-identical to release 1.1's. ``scan_en_out``
now follows ``scan_en`` 7.0 ps sooner than in release 1.1 (177.8 ps),
because the scan enable that hung on the port's net moved behind its hold
cell. The two-copy check times ``func`` and ``shift``, not ``capture``.
