Setup repair at placement
=========================

With the reset paths cut (run 003), placement came within 2 ps, but the
placement seed alone moved the result by 25 to 55 ps, because legalizing
after repair lost 20 to 60 ps. Global routes read 30 to 50 ps worse than the
placement estimate. The placement stage now repairs setup twice, before and
after legalization, with a 30 ps margin (the gap to global routing), and
bars SLVT in repair so that the SLVT share stays free for the clock tree.
Synthesis with LVT as the main flavour and with an extra 5% derate were
tried and not kept: placement turned about 21,000 cells back to RVT, and
the derate gave mixed results over two seeds.

.. list-table:: Placement at SS, func, ideal clocks (WNS and TNS in ps)
   :header-rows: 1

   * - Change
     - WNS seed 0 / 7
     - Global route
     - SLVT
   * - one repair, margin 10
     - +14.4
     - +4.6
     - 14.9%
   * - second repair after legalization, margin 10
     - +25.5 / +23.1
     - -27.3 / -29.3
     - 14.5%
   * - margin 30
     - +42.5 / +42.1
     - -11.5 / -0.7
     - 18.2% / 16.2%
   * - SLVT barred in repair (adopted)
     - +40.6 / +32.0
     - +22.8 / -2.6
     - 7.7% / 5.9%

The tightest remaining paths end in the lanes' first product stage
(``product_*_2``) and their rounding sum (``rounded_3``), the weight path's
reciprocal-times-scale products, the cost unit's products, and the
selection's delta-bits stage on the one-cycle QP loop. All met by 22.8 ps or
more on global routes. Hold at ideal clocks was -7.6 ps at input port
registers (minimum input delay 0 and 8 ps of uncertainty), which is left to
repair after the clock tree.

The committed flow, rerun from a fresh synthesis (70,593 cells) with the
reset fix of run 003 in the RTL, gave the figures of the README
(``make synth flow flow-report``):

.. code-block:: text

   report: die 265.572 x 166.050 um, core 263.412 x 163.890 um
   report: 83009 instances, utilization 62.36 % (cells, taps and macros over the core)
   report: 77088 logic cells, LVT 30122, RVT 43149, SLVT 3817 (5.0 %)
   worst slack max 29.5
   worst slack min 0.1
   report: timing on global routes
   worst slack max 21.3
   Total          6956809        873571           12.56%             0 /  0 /  0

The same placement in ``shift`` mode (``FLOW_SDC=constraints/qnt_shift.sdc``,
``flow/report_place.tcl``), with the resets held released as run 003 says:

.. code-block:: text

   worst slack max 414.2
   worst slack min 1.4
   report: 0 failing setup ends
   report: timing on global routes
   worst slack max 414.3
