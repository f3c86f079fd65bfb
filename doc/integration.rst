Alkanet-QNT integration notes
=============================

The macro ``qnt`` is one flat ASAP7 hard macro. In the SoC you stack eight
copies north to south in a column, between the transform cluster on the west
and entropy coding on the east, and each copy serves one CTU row of the
wavefront. The copies abut. Their register ring and scan chains pass from one
copy to the next without routing, and their supply straps continue across
every seam.

What you see at the ports and registers is given in the Alkanet-QNT interface
guide. These notes cover what you need to place, power, clock and test the
column.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - View
     - Content
     - State
   * - GDS
     - the layout, with the SRAMs as black boxes (``build/flow/final.gds``)
     - built by ``make backend``, signed off in run 009
   * - LEF
     - outline, pins, routing obstructions, and the M9 straps as supply pins
     - built by ``make views``
   * - Liberty
     - three timing models, at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C), each stating the insertion delay of ``clk`` and
       ``ring_clk`` in its comment
     - built by ``make views``; the boundary check fails (see below)
   * - Netlist
     - the flat netlist with scan chains, without supply pins
     - built by ``make views``; proved against the RTL with ``scan_en`` at
       0 (``make equiv-route``)
   * - SPEF
     - parasitics extracted from the routed macro, one file a corner
     - built by ``make views``
   * - SDC
     - the functional constraints with the port budgets, as written from
       the macro's session
     - built by ``make views``

The Makefile builds every view from a checkout into ``build/flow/views``,
and none is kept in the repository. Each model is written in a session
that loads only its corner, from constraints without the port driver,
because a driver on the clock port would add its delay to every arc.
``make check-boundary`` times the routed macro and each model under the
same conditions and fails on any arc more than 10 ps apart. On the layout
of run 009 it compared 1,880 arcs at each corner. Every arc is within
4.8 ps except the clock-to-output arcs of a few ``ring_out_data`` bits: 6
at SS (up to 25.8 ps), 5 at TT (17.4 ps) and 5 at FF (12.8 ps), where the
model writer and the open timer of the check differ on the state-dependent
arcs of the AO332 and AO32 cells on those paths. Each miss makes the model
pessimistic: its early arrival is earlier and its late arrival later than
the open timer's. Until this item is closed, time the ring outputs from the
netlist and SPEF if your margin on them is under 26 ps.

Each model states the insertion delay in its comment, late and derated,
over the registers and SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean, max, skew (ps)
     - ``ring_clk`` mean, max, skew (ps)
   * - SS
     - 209.2, 219.9, 42.6
     - 140.6, 144.4, 10.8
   * - TT
     - 163.9, 174.0, 34.3
     - 112.4, 114.8, 7.9
   * - FF
     - 140.7, 151.1, 30.9
     - 97.5, 100.4, 7.5

The views are written from constraints that hold the reset bypass closed,
as in the functional mode, and leave ``scan_en`` and ``test_mode`` free for
their pass-through arcs, so the models describe functional resets only.

Outline and pins
----------------

The die is 265.572 x 166.050 um, sized from the netlist so that cells, taps
and macros fill 62% of the core at the start (runs 002 and 004). The
specification's section Floorplan derives it. Pins are placed by edge as
follows.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Order
   * - West
     - ``coef_*``, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - bit 0 southmost, ``clk`` at mid-west
   * - East
     - ``res_*``, ``lvl_*``
     - bit 0 southmost
   * - South
     - ``ring_in_*``, ``scan_in[15:0]``, ``scan_in_ring``, ``scan_en``,
       ``test_mode``
     - each at the x of its north partner
   * - North
     - ``ring_out_*``, ``scan_out[15:0]``, ``scan_out_ring``,
       ``scan_en_out``, ``test_mode_out``
     - each at the x of its south partner

Pins on the west and east edges use M4, or M6 beside the SRAM rows, and pins
on the north and south edges use M5. Signals inside the macro are routed on
M2 to M7. The supply reaches the macro on M9, with M8 beneath it, and the
grid uses M1, M2 and M5 to M7 only inside the macro.

Abutment
--------

Every copy is placed in the same orientation, directly north of the one
before. The north pins of one copy then meet the south pins of the next at
identical x, so the ring, the scan chains, ``scan_en`` and ``test_mode``
connect with no routing. The M9 straps, 1.2 um wide, run the full height of
the macro every 7.2 um for each net from 1.8 um off the west die edge, so
they continue across the seam as well.
``make check-abutment`` places a second copy directly north of the first.
In run 009 all 68 south pins met their own north partners at identical x,
layer and width, every M9 strap met its own net's strap, and the kit's deck
found no marker on a strip 3 um each side of the seam that the two edges
apart did not have. The seam paths were timed with the two copies flat,
each with its own parasitics (see run 009's record for the slacks).

Every path across the seam runs from a register in one copy to a register in
the next. The skew of ``ring_clk`` and ``clk`` that your clock tree adds
between neighbouring copies therefore counts against those paths, and the
two-copy timing run gives the margin you may spend.

Power
-----

The M9 straps are the macro's supply pins, and each net has at least two
straps over every SRAM. Connect your grid to every strap. The macro's static
drop is to stay within 2% of each rail at SS (12.6 mV), counted with 2.0 mW
for each SRAM on top of the power its Liberty model gives. Because the drops
of the two levels add, the drop of your grid to the M9 straps must fit in
what the macro's own drop leaves of the 12.6 mV. Sign-off read 1.14% on
VDD (7.2 mV) and 1.35% on VSS (8.5 mV) in run 009, fed over the whole
length of every M9 strap at 139.4 mW, so about 4.1 mV of the budget is
left for your grid.

Clocks and port budgets
-----------------------

``clk`` enters at mid-west. The targets for its insertion delay to the
registers and SRAM clock pins are at most 380 ps at SS and a skew of 60 ps,
and each Liberty model states the insertion delay at its corner. You balance that delay
against the transform and entropy clusters. ``ring_clk`` is asynchronous to
``clk``, and you need not relate the two at the macro. Both clocks must run
while a reset is asserted.

The port budgets count from the mean arrival of ``clk`` at the macro's
registers, not from the pin, because the SoC balances the insertion delay.
Sign-off holds every port register within 33.7 ps of that mean arrival. A
budget is the part of the period that your side takes outside the macro.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget
     - Clock and mode
   * - ``coef_*`` inputs
     - 270 ps
     - ``clk``, ``func``
   * - ``coef_ready``
     - 300 ps
     - ``clk``, ``func``
   * - ``res_*``, ``lvl_*``
     - 335 ps
     - ``clk``, ``func``
   * - ``ring_in_*``, ``ring_out_*``
     - 1.6 ns
     - ``ring_clk``, ``func``
   * - ``scan_in*``, ``scan_out*``
     - 1.6 ns
     - both clocks, ``shift``

The budgets assume a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load at every
port. ``scan_en`` and ``test_mode`` pass through each copy within 0.4 ns at
SS, so a column of eight adds at most 3.2 ns. That settles within one
5.0 ns period of the ``shift`` mode.

The ring column
---------------

You inject packets at the south pins of the southmost copy and receive them
at the north pins of the northmost copy. Hop count h addresses the copy h
places north of the injection point, so hop 0 is the southmost copy and hop 7
the northmost in a column of eight. Each copy drives ``ring_out_*`` from its
ring input register through the packet logic, so a packet takes one
``ring_clk`` cycle for each copy. It returns eight cycles after you injected
it, and you can inject one packet every cycle.

Each copy refuses every write but one to ``ERRORS`` while its crossing to
the core is busy or its core is in reset, and ``WEIGHT_DATA`` writes while a
bank change is pending. A crossing request that the core does not answer
within 16 ``ring_clk`` cycles is dropped. Pace the writes to one copy as the
interface guide describes.

``ring_out_valid`` is gated by the copy's registered ring reset, so a copy in
ring reset forwards nothing, and a ring reset of one copy stops the whole
column. Drive ``ring_rst_n`` of every copy from one source.

Resets and test mode
--------------------

At power-up, start both clocks, hold ``rst_n`` and ``ring_rst_n`` low for at
least two periods of their clocks with ``scan_en`` and ``test_mode`` at 0,
and then release them in either order. ``coef_ready`` rises once both domains
have left reset and the core has taken its configuration from the ring.
Every block before the first transfer with ``coef_row_first`` after a core
reset gets a record with ``res_error``, so start each copy's traffic with a
row start.

You may reset the core of one copy alone. Its stream in progress stops
without ``lvl_last``, and coded records whose streams have not arrived never
get them. Reset the entropy side's pairing of records and streams together
with that copy's ``rst_n``, and let it wait for ``lvl_first`` before it takes
the next stream.

``test_mode`` may change only while both resets are asserted. To test,
assert both resets, set ``test_mode`` to 1 and shift with ``scan_en`` at 1.
To return to functional operation, assert both resets, set ``test_mode`` to 0
and release the resets.

Scan
----

Each copy has 16 core chains on ``clk`` and one ring chain on ``ring_clk``.
Chain j of one copy continues into chain j of the copy north of it, so a
column of eight has 17 chains, each running through all eight copies. The
``shift`` mode runs both clocks at 200 MHz. Every chain ends in a lockup latch
on its own clock, so the next copy receives its data half a period (2.5 ns)
after the edge, which gives the seam its hold margin. ``scan_en`` also drives
the test enable of every clock gate.

The chains are stitched by location after placement: 16 core chains of
1,020 or 1,021 flops and a ring chain of 1,515 flops. In the RTL the scan
outputs are tied low until the chains are stitched. A scan shift simulation
through every chain of the final netlist passes (run 009). ``scan_en_out``
and ``test_mode_out`` follow their inputs within 172.7 and 141.5 ps at SS,
so a column of eight adds under 1.4 ns to the enable.

State
-----

The macro signed off in run 009 (SIGNOFF PASS) at commit 69c53bc, with the
RTL frozen there. The die size, pin positions and strap pitches are those
of that layout. The figures above come from run 009, except where a
section names another run. The Liberty models do not yet pass the boundary
check.
