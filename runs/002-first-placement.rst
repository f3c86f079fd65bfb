First placement
===============

The first pass of the floorplan, grid, tap, scan swap and placement stages
(``make flow``, netlist of 11:24, flow of commit c7365a7 before repair was
added) sized the die from the netlist's cell area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 265.626 x 166.050 um (1.600 to 1)
   * - Utilization
     - 61.79% at the floorplan, 61.87% placed
   * - Instances
     - 82,600 (taps and end caps included)
   * - Flops swapped for scan flops
     - 17,740
   * - Setup WNS / TNS at SS, func
     - -1297 ps / -227,151 ps
   * - Worst clk-to-clk path
     - -462 ps
   * - Global-route overflow
     - 0 (tightest gcell 114%, at the pin side of the north weight bank)

The 35 worst paths ran from ``ring_rst_n`` through the reset synchronizer's
bypass to ``ring_out_*``, against the 673.4 ps bound on the reset pin less
the 1.6 ns output delay. Because the worst slack sat on a false path,
timing-driven placement and repair never worked on ``clk``. The clk paths
failed in the lanes (772 endpoints), selection (367), weight path (293) and
cost (275), with synthesis's estimate of -88 ps growing by about 370 ps once
wires were placed, and the placement stage had no setup repair. Run 003
takes the reset path, run 004 the repair.
