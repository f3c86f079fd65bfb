First synthesis and the lane count
==================================

The whole RTL was synthesized flat at the SS corner with every register kept
(``make synth``, netlist of commit a47b2e4). It gave 71,914 cells with the 18
SRAM macros, of which 16.9% LVT, 67.5% RVT and 15.6% SLVT, and an area of
24,908 um2. Synthesis estimated the 673.4 ps clock met within 57 ps.

.. list-table:: Cells by unit (logic counted with the register or macro it feeds)
   :header-rows: 1

   * - Unit
     - Cells
   * - Quantizer lanes (8)
     - 24,338
   * - Weight path
     - 11,259
   * - Selection and QP tracker
     - 11,921
   * - Cost
     - 6,423
   * - Read control
     - 6,301
   * - Ring node and registers
     - 2,425
   * - Coefficient input
     - 2,320
   * - Level buffers
     - 1,984
   * - Crossing receiver
     - 1,693
   * - Top, east output, candidate buffers, wrappers
     - 3,232
   * - SRAM macros
     - 18

Each lane is about 3,000 cells, not the 7,000 that the requirements'
estimate of 56,000 for eight lanes implies, because the lane dequantizes in
the weighted domain and needs no second multiplier. Placement and repair
added about 8% (run 004), so eight lanes give about 77,000 placed cells.
Four lanes would remove about 12,000 lane cells and half of the weight
products, about 58,000 placed. ``LANES`` therefore stays at 8, the value
nearest the requirements' 78,000 instances, and the design was not padded to
reach it.
