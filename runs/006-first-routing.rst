First pass to GDS
=================

The stages after placement (``make backend``: stitch, cts, grt, drt,
finish, the GDS and the picture) ran on the placement of commit 054c5e0
(``FLOW_DIR=build/lead2``) in about 4 minutes on 8 threads. The
synthesized netlist was the one of run 004.

Scan chains: 16 core chains of 1,020 or 1,021 flops on ``clk`` and one ring
chain of 1,515 flops on ``ring_clk``, stitched by location, each ending in
a ``DLLx1`` lockup latch. ``scan_en`` got a buffer tree of 12 levels with a
fanout of 33 at most.

.. code-block:: text

   flow: repaired clk at ss over 16357 sinks: insertion mean 223.1 max 237.7 min 202.8, skew 34.8 ps, SRAMs 202.8 to 216.2
   flow: routed ss setup wns -6.6 tns -28.2 hold wns 32.5 tns 0.0
   flow: repaired ss setup wns 3.2 tns 0.0 hold wns 35.2 tns 0.0
   flow: repaired ff setup wns 167.8 tns 0.0 hold wns 15.0 tns 0.0
   flow: 0 router violations
   flow: extracted ss setup wns 1.7 tns 0.0 hold wns 32.9 tns 0.0
   flow: extracted ff setup wns 162.4 tns 0.0 hold wns 9.6 tns 0.0
   flow: extracted clk at ss over 16357 sinks: insertion mean 200.2 max 213.6 min 179.6, skew 34.0 ps, SRAMs 179.6 to 194.8
   flow: 83771 cells, 3968 SLVT (4.7 %)

The clock check (``make check-clock-tree``) on the routed layout with the 5%
derate:

.. code-block:: text

   check: clk over 16339 registers and 18 SRAM clock pins
   check: insertion mean 200.2 ps, max 213.6 ps, min 179.6 ps
   check: pass insertion 213.6 ps within 380 ps
   check: pass skew 34.0 ps within 60 ps

An earlier pass on the placement of run 004 had left 946 router markers,
all Width Table and Min Area markers on the 473 signal pins, which the
floorplan drew at twice the layer width. At the layer's own width the
router finished clean, and placement now buffers every port, which
sign-off's electrical check had asked for on 70 ports. Signals route on M2
to M7, because M1 carries the cell pins and rails. The SRAM clock pins are
tapped one tree level above the nearest leaf, which puts them 12 to 17 ps
ahead of the register mean; two levels gave the plan's 30 ps but 63 ps of
skew.

These stages are not yet part of CI.
