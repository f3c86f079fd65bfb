Alkanet-QNT integration notes
=============================

The macro ``qnt`` is one flat ASAP7 hard macro that quantizes candidate
transform blocks for the encoder. In the SoC you stack eight copies north to
south in a column, between the transform cluster on the west and entropy
coding on the east, and each copy serves one CTU row of the wavefront. The
copies abut. Their register ring, scan chains, ``scan_en`` and ``test_mode``
pass from one copy to the next without routing, and their M9 supply straps
continue across every seam.

What you see at the ports and registers, cycle by cycle, is given in the
Alkanet-QNT interface guide. These notes tell you how to place, power, clock,
reset and test the column, and what each hand-off file holds.

Release 2.1
-----------

Release 2.1 is release 2.0 with two faults at the ports mended: a skip
transfer is no longer judged on ``coef_last`` and ``coef_cand``, and a
weight word carries its bank from the ring domain, so a short core reset
cannot send it into the serving bank (specification, section Release 2.1).
It runs at release 2.0's clock of 612.1 ps in release 1.4's footprint,
synthesized and laid out again from its RTL, and ``ID`` reads 0x514E5421
(interface guide, section Changes in release 2.1). Every pin, budget, mode,
procedure and cycle count is release 2.0's. The figures below are those of
its release run, run 028, which ended SIGNOFF PASS in ``func``, ``shift``
and ``capture``.

What you change for release 2.1:

* Swap every view, as for release 2.0. The abstract keeps release 1.4's
  footprint: the footprint check finds the same outline and the same 475
  pins in 695 rectangles, and a copy with ``ring_in_valid`` moved by
  one M5 track fails at that pin alone.
* Accept ``ID`` 0x514E5421 in your firmware.
* Generate your scan patterns again from release 2.1's netlist, which has
  17,897 scan flops on the 17 chains.
* Check your supply grid again with the new figures: the workload draws
  148.87 mW at SS, and the macro's own static drop is 1.29% (8.16 mV) on VDD
  and 1.51% (9.53 mV) on VSS, which leaves your grid 3.07 mV on VSS and 4.44 mV on VDD of the 12.6 mV.
* Keep the ``ring_clk`` and ``clk`` skew between neighbouring copies within
  the seam figures of the two-copy check (section Skew between neighbouring copies): the north copy's ``ring_clk``
  may lag by at most 150.1 ps, set by the ring's hold at FF in ``func``
  (release 2.0: 154.9 ps), and for ``clk`` the bounds are 2,576.2 and
  2,188.6 ps, set by the scan paths in ``shift``.
* Plan any later metal-only change from release 2.1's spare list, which has
  52 groups with every cell free.

A source that drives every skip with ``coef_cand`` = 0 and ``coef_last`` =
1 sees no difference at the coefficient stream. Firmware that loads weights
while a short core reset can occur no longer needs the long reset that
releases 1.0 to 2.0 ask for (interface guide, section Configuration and
weights).

.. list-table:: Insertion figures in the models of release 2.1 (run 027), ps
   :header-rows: 1

   * - Corner
     - ``clk`` mean, max, skew
     - ``ring_clk`` mean, max, skew
   * - SS
     - 177.5, 190.4, 37.7
     - 135.5, 140.6, 9.8
   * - TT
     - 141.0, 151.2, 30.0
     - 108.0, 113.0, 9.3
   * - FF
     - 122.2, 133.3, 29.7
     - 93.4, 98.4, 10.2

The project's own clock check reads 215.2 ps of insertion and 39.9 ps of
skew for ``clk`` at SS on the router's extraction, and 166.2 ps and 10.4 ps
for ``ring_clk``, against the 380 ps and 60 ps targets. The models' boundary
arcs lie within 4.64, 2.52 and 1.87 ps of flat timing in ``func`` and 1.81,
1.17 and 0.75 ps in ``capture`` at SS, TT and FF.

``make fast-views`` writes the views of release 2.1 into
``build/fast/flow/views`` with the checks of release 2.0's views and the
footprint check against ``checks/footprint/release_1_4.lef``, release 1.4's
abstract without its obstructions. In run 027 the views'
netlist and parasitics gave sign-off's 18 slack figures with no difference
in the 0.01 ps that the check prints (limit 1 ps), the abstract check found
the size and the 475 pins in 695 shapes in the GDS, and the chain check
found the 17 chains of 17,897 flops as described, with the 104 spare
flip-flops on none. Every failing case of these checks failed as it must.

Release 2.0
-----------

Releases 1.0 to 2.0 keep two faults at the ports, which release 2.1 mends.
A skip transfer with ``coef_cand`` other than 0 or ``coef_last`` = 0 gets an
error record, so drive every skip with ``coef_cand`` = 0 and ``coef_last`` =
1. A weight word for bank 0 can land in bank 1, the serving bank, when a
core reset of a few ``clk`` cycles meets it, so hold ``rst_n`` low for at
least 60 ``clk`` cycles whenever a weight word may be in flight (interface
guide, section Configuration and weights).


Release 2.0 is the fast speed grade of the macro: release 1.4's function
at a core clock of 1.6335 GHz, a period of 612.1 ps, synthesized again from
the RTL and laid out afresh in release 1.4's footprint (specification,
section Fast speed grade). Every pin and register behaves as in release
1.4, with the same cycle counts, and ``ID`` reads 0x514E5420 (interface
guide, section Changes in release 2.0). The figures below are those of run
025, the development run of release 2.0. Its release run, run 026, built
the layout again from an empty folder, gave the same figures and signed
release 2.0 off (SIGNOFF PASS in ``func``, ``shift`` and ``capture``).

The footprint is release 1.4's, so these stay as they are: the die of
266.004 x 166.320 um, every pin with its name, direction, layer, shape and
place, the obstructions, the M9 supply straps, the abutment of the column,
the ring and its protocol on ``ring_clk``, the scan and test procedure at
200 MHz, and every port budget in ps. The footprint check compares
release 2.0's abstract with release 1.4's and finds the same
266.004 x 166.32 um outline and the same 475 pins in 695 rectangles, each
with its direction, layer, shape and place. A copy with ``ring_in_valid``
moved by one M5 track fails at that pin alone. Two copies abutted meet at
all 68 pin pairs and every M9 strap, and the seam adds no marker of the
kit's deck.

What you change for release 2.0:

* Swap every view: the GDS, the LEF, the three Liberty models, the
  netlist, the SPEF and the SDC of each mode. The models and ``qnt.sdc``
  time ``clk`` at 612.1 ps, and the models state new insertion figures
  (table below).
* Time your clock at 612.1 ps against the new models. The macro's port
  budgets keep their ps, so the part left inside shrinks, and sign-off
  holds the port registers within 30.6 ps of the mean arrival, 5% of the
  new period.
* Keep the ``ring_clk`` skew between neighbouring copies within the new
  seam figures. The north copy may lag by at most 154.9 ps (release 1.4:
  159.1 ps), set by the ring's hold at FF in ``func``, and the south copy
  by at most 2,092.7 ps. For ``clk`` the bounds are 2,561.7 and 1,939.1 ps,
  set by the scan paths in ``shift`` (section Skew between neighbouring
  copies).
* Check your supply grid again. The workload draws 151.47 mW at SS, against
  141.66 mW in release 1.4, and the macro's own static drop rises to 1.70%
  (10.74 mV) on VDD and stays at 1.62% (10.23 mV) on VSS. Of the 12.6 mV
  limit your grid's drop to the M9 straps may therefore take 1.86 mV on VDD
  and 2.37 mV on VSS, where release 1.4 left 4.17 and 2.3 mV. Your own
  drop under the macro also rises with its current, by
  151.47 / 141.66 = 1.069, so a grid that met release 1.4's share can fail
  with release 2.0.
* Accept ``ID`` 0x514E5420 in your firmware (interface guide, section
  Telling the releases apart).
* Generate your scan patterns again from release 2.0's netlist. All 17,895
  flops are on the 17 chains, the eight flip-flops of ``ERROR_ADDR``
  included, and the chain description lists no non-scan cell. The core
  chains hold 1,019 to 1,022 flops and the ring chain 1,572, so through
  eight copies a core chain is up to 8,176 flops long and the ring chain
  12,576. The patterns still screen stuck-at faults only, at 200 MHz.
* Plan any later metal-only change from release 2.0's spare list, which has
  53 groups with every cell free.

.. list-table:: Insertion figures in the models of release 2.0 (run 025), ps
   :header-rows: 1

   * - Corner
     - ``clk`` mean, max, skew
     - ``ring_clk`` mean, max, skew
   * - SS
     - 205.8, 220.1, 41.2
     - 162.1, 166.7, 15.4
   * - TT
     - 161.2, 173.6, 33.3
     - 127.5, 132.3, 11.7
   * - FF
     - 138.2, 151.4, 31.4
     - 109.6, 115.0, 10.0

The project's own clock check reads 227.3 ps of insertion and 41.1 ps of
skew for ``clk`` at SS on the router's extraction, and 178.1 ps and 15.0 ps
for ``ring_clk``, against the 380 ps and 60 ps targets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change from release 1.4
   * - ``qnt.lef``
     - none, byte for byte the same as release 1.4's
   * - ``qnt.gds``, ``qnt.v``
     - a new layout and netlist from a new synthesis, with 85,912 placed
       cells (release 1.4 86,540) and the same 473 signal pins
   * - ``qnt_ss.spef``, ``qnt_tt.spef``, ``qnt_ff.spef``
     - sign-off's extraction of the new layout
   * - ``qnt_ss.lib``, ``qnt_tt.lib``, ``qnt_ff.lib``
     - new arcs at 612.1 ps and the insertion figures above, under the same
       Liberty mode on ``test_mode``; every boundary arc within 10 ps of
       flat timing, at worst 3.05, 1.60 and 1.20 ps in ``func`` and 7.46,
       5.55 and 5.16 ps in ``capture`` at SS, TT and FF
   * - ``qnt.sdc``
     - ``clk`` at 612.1 ps, and the bound of the crossings and the reset
       pins at 612.1 ps; the same budgets
   * - ``qnt_capture.sdc``
     - the same clocks and budgets, referred to the new layout's registers
   * - ``qnt_scan_chains.json``
     - 17 chains of 17,895 scan flops and no non-scan cell
   * - ``qnt_spares.txt``
     - 53 groups of 15 cells, every cell free
   * - ``qnt.def``
     - release 2.0's routed layout

At commit ea23f76, ``make fast-views`` writes these files into
``build/fast/flow/views`` from release 2.0's layout, with the checks of
``make eco14-views`` and the
footprint check against release 1.4's abstract. In run 025 the views'
netlist and parasitics gave sign-off's 18 slack figures with no difference
in the 0.01 ps that the check prints (limit 1 ps). The abstract check found
the size and the 475 pins in 695 shapes in the GDS, and the chain check
found the 17 chains as described, with the 106 spare flip-flops on none.
Every failing case of these checks failed as it must.

Release 1.4
-----------

Release 1.4 is release 1.3 with one functional addition, the read-only
register ``ERROR_ADDR`` at ring address 0x03. It holds the address of the
first write that the copy refused since ``STATUS`` bit 4 was last 0, and
``ID`` reads 0x514E5414 (interface guide, sections Address of the first
refusal and Changes in release 1.4). Firmware must check the revision
field before it relies on the register, because releases 1.3 and earlier
read 0x03 as 0. Every other pin and register behaves as in release 1.3.

The change is made in metal alone on release 1.3's routed layout. It
connects 42 spare cells of 9 groups and moves the nets of three revision
bits, and it adds, removes, moves or resizes no cell and leaves the fill as
it was. The outline, pins, abstract, power grid, placement and scan chains
are therefore release 1.3's. The ``ring_clk`` tree gains eight sinks, the
spare flip-flops that hold the register, on four of its leaf nets.

A respin needs new masks of V1 to M7 only, and M1, M8, M9 and every base
layer stay release 1.3's. The comparison of the two releases' GDS
(``make eco14-masks``) lists the masks that differ. In run 022 it found M1
and every base layer unchanged and V1 to M7 changed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Masks
     - Release 1.4 against release 1.3
   * - to renew
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 (run 023)
   * - base layers that differ
     - none; M1, M8 and M9 unchanged as well (run 023)

Generate your scan patterns again from release 1.4's netlist. The eight
flip-flops of ``ERROR_ADDR`` are on no chain, and ``scan_en`` does not
reach them. They are clocked by ``ring_clk`` in every mode and have no
reset, so treat them as non-scan
cells of unknown state, as the scan chain description lists them (section
Scan chain description). The ring output register's low byte can capture
their state, and the read select of the register is new logic to test, so
release 1.3's patterns are not valid for release 1.4. The chains
themselves, their order and their inversion are release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change from release 1.3
   * - ``qnt.lef``
     - none; the abstract check finds its size and 475 pins in 695 shapes
       in the GDS (run 023)
   * - ``qnt.gds``, ``qnt.v``
     - no new instance; the connections of the 42 spare cells and the three
       revision bits, and the wires of the 82 nets that the change routes
       again (run 022)
   * - ``qnt_ss.spef``, ``qnt_tt.spef``, ``qnt_ff.spef``
     - the parasitics of those nets
   * - ``qnt_ss.lib``, ``qnt_tt.lib``, ``qnt_ff.lib``
     - the same area, pins and arcs; ``ring_clk`` insertion figures with
       the eight new sinks, within 0.1 ps of the figures in section Clocks;
       every boundary arc within 10 ps of flat timing, at worst 3.3, 1.9
       and 1.6 ps in ``func`` and 8.9, 6.3 and 4.8 ps in ``capture`` at SS,
       TT and FF (run 023). The setup arc of ``ring_rst_n`` in ``capture``
       grows from 940 to 1,051 ps at SS, because the ring reset reaches the
       read of ``ERROR_ADDR`` through the packet's live bit, within its
       budget of 1.6 ns
   * - ``qnt.sdc``, ``qnt_capture.sdc``
     - the same budgets
   * - ``qnt_scan_chains.json``
     - the same chains, and the eight flip-flops of ``ERROR_ADDR`` as
       non-scan cells
   * - ``qnt_spares.txt``
     - each cell marked free or used, with the function of each used one
       (section The spare list)
   * - ``qnt.def``
     - release 1.4's routed layout

Release 1.4 is not signed off in full. Its development sign-off of the
final layout, run 022, passed 28 checks and failed three. Two of them are
the sign-off command's counting: the frozen check counts each of the 72
new V1 vias as a change of M1, and the goals count the three tie cells of
the revision field that gain a net as added and the three that lose one as
removed. ``signoff/pending`` lists them in three rows, and the mask
comparison and the DEF's unchanged component list stand in for them. The
third failure is the record's missing row, which the release run, run 023,
writes. With the three pending rows, that run's verdict is SIGNOFF OPEN and
not SIGNOFF PASS (specification, section Release 1.4 ECO).

Release 1.3
-----------

Release 1.3 is release 1.2 with two additions, made by a third ECO on
release 1.2's routed layout. The low byte of ``ID`` becomes a revision
field that reads the release number in BCD, 0x13, where releases 1.0 to
1.2 read 0x01 (interface guide, section Telling the releases apart). And
51 groups of spare cells stand in free sites across the logic,
so that a later functional fix can be made by changing metal alone
(section Spare cells and metal-only changes). Every other pin and register
behaves as in release 1.2. The ECO moved no cell and put the spare
flip-flops on no clock tree and no scan chain, so the outline, pins, power
grid, clock trees, scan chains and test procedure are release 1.2's.

Generate your scan patterns again from release 1.3's netlist, because
release 1.2's patterns are not valid for it. A read of ``ID`` that a
pattern loads into the packet register is captured into
``u_ring.out_data_q[7:0]`` as 0x13 where release 1.2 captured 0x01, and the
revision field's selects and decode are new logic to test. The project
ships no patterns. Its scan capture simulation runs on release 1.3's
routed netlist (``make eco13-scan-capture``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change from release 1.2
   * - ``qnt.lef``
     - none, byte-identical (run 020)
   * - ``qnt.gds``, ``qnt.v``
     - the revision field's 30 cells, 765 spare cells, and the wires of
       148 nets (run 020)
   * - ``qnt_ss.spef``, ``qnt_tt.spef``, ``qnt_ff.spef``
     - the parasitics of those nets
   * - ``qnt_ss.lib``, ``qnt_tt.lib``, ``qnt_ff.lib``
     - area 27,323.3 um2 in place of 27,231.0 with the new cells; the
       same 473 pins and 972 arcs, within 0.7 ps of release 1.2's worst
       boundary figures, insertion figures within 0.1 ps (run 020)
   * - ``qnt.sdc``, ``qnt_capture.sdc``
     - the same budgets
   * - ``qnt_scan_chains.json``
     - new: the scan chain description (section Scan chain description)
   * - ``qnt_spares.txt``, ``qnt.def``
     - new: the spare list and the routed layout, to plan a metal-only
       change (section Spare cells and metal-only changes)

Release 1.2
-----------

Release 1.2 is release 1.1 signed off in a third mode, ``capture``, which
times the scan capture cycle, with three hold cells added to release 1.1's
routed layout by a second ECO. Its function at every pin and register is
release 1.1's. What changes for you is the test procedure, which the macro
now times at SS, TT and FF (section Scan and test): the clocks capture in
turn, ``clk`` in one 200 MHz cycle and ``ring_clk`` in the next, and
``scan_en``, ``rst_n`` and ``ring_rst_n`` have capture budgets at each
copy. Nothing of the capture cycle is left for you to time inside the
macro.

The second ECO put a hold cell in front of the one scan enable that hung
on the ``scan_en`` port's own net, and in front of the first stage of each
reset synchronizer, which ``capture`` times as data. It moved no cell, so
the outline, pins, power grid and clock tree are release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change from release 1.1
   * - ``qnt.lef``
     - none, byte for byte
   * - ``qnt.gds``, ``qnt.v``
     - three hold cells and the wires of six nets
   * - ``qnt_ss.spef``, ``qnt_tt.spef``, ``qnt_ff.spef``
     - the parasitics of those nets
   * - ``qnt_ss.lib``, ``qnt_tt.lib``, ``qnt_ff.lib``
     - the capture arcs added under a Liberty mode on ``test_mode`` (see
       Hand-off files); the functional arcs as written from the functional
       constraints alone
   * - ``qnt.sdc``
     - the same budgets
   * - ``qnt_capture.sdc``
     - new: the capture constraints

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional change, made as an ECO on
release 1.0's routed layout. A copy now refuses a configuration write whose
value lies outside its range, as it already refused a bad ``GROUP`` write:
``SLICE_QP`` outside -12 to 51 under HEVC or -12 to 63 under VVC, a
``CHROMA_OFFSET`` field outside -12 to 12, a ``CHROMA_TABLE`` entry below
-12, and a ``CODEC`` write of HEVC while ``SLICE_QP`` holds 52 to 63. The
packet returns with its error bit, ``STATUS`` bit 4 is set and ``ERRORS``
counts one, and no register changes. Firmware that writes only accepted
values sees no difference. Switch from VVC to HEVC by writing ``SLICE_QP``
first, and from HEVC to VVC by writing ``CODEC`` first. The interface
guide, sections Accepted values and Changes in release 1.1, gives the rules,
and no register tells the releases apart.

For the chip, the ECO added 41 gates in free sites of the ring logic and
moved no cell, so the outline, pins, power grid and clock tree are release
1.0's. The views change as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change from release 1.0
   * - ``qnt.lef``
     - none, byte for byte
   * - ``qnt.gds``, ``qnt.v``
     - the 41 gates and the wires of 84 nets in the ring logic
   * - ``qnt_ss.spef``, ``qnt_tt.spef``, ``qnt_ff.spef``
     - the parasitics of those nets
   * - ``qnt_ss.lib``, ``qnt_tt.lib``, ``qnt_ff.lib``
     - cell area 3.3 um2 larger, and arcs within fractions of a picosecond
       of release 1.0's
   * - ``qnt.sdc``
     - the same budgets, referred to other registers' clock pins

Placing the column
------------------

The die is sized from the netlist so that cells, taps and macros fill 62% of
the core at the start (runs 002 and 004), as the specification's section
Floorplan derives it. It is 266.004 x 166.320 um (44,241.8 um2) in both releases (runs
012 and 014). Pins are placed by edge as follows.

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
M2 to M7.

Place every copy in R0, at the same x as the others, directly on top of the
copy south of it, so that the copies stand one die height apart in y. The
north pins of each copy then meet the south pins of the next at identical x,
layer and width, and the ring, the scan chains, ``scan_en`` and
``test_mode`` connect with no routing. You route only the south pins of the
southmost copy and the north pins of the northmost copy. Never flip a copy.
MX would turn its ring and scan inputs to the north edge, and MY would put
its coefficient pins on the east edge.

The abstract blocks M1 to M7 over the whole macro. It blocks M8 and M9 as
well, except on the M9 supply straps, which are pins. Route none of your own
wires over the macro, on any layer, and connect your supply grid only to the
M9 straps (see Power).

``make check-abutment`` places a second copy directly north of the first. In
run 018, on release 1.2's layout (as in run 014 on release 1.1's), all 68 south pins met their own north partners at identical x, layer
and width, every M9 strap met its own net's strap, and the kit's deck found
no marker on a strip 3 um each side of the seam that the two edges apart did
not have.

Power
-----

The M9 straps are the macro's supply pins. They alternate between VDD and
VSS, each 1.2 um wide and the full height of the macro, 7.2 um apart for each
net and starting 1.8 um from the west die edge. Each net has at least two
straps over every SRAM. Because every copy has its straps at the same x, the
straps continue from copy to copy over the whole column. Connect your grid to
every strap.

Sign-off measures the power of the testbench's sustained workload, one 32x32
candidate every 128 cycles at 1.485 GHz, with the activity of that run and
the routed parasitics, at SS only. ``make report-power-corners`` measures
the same workload at each corner: it simulates the routed netlist, keeps the
activity of the measured window, and times the power on sign-off's
parasitics with each corner's cell Liberty.

.. list-table::
   :header-rows: 1

   * - Corner
     - Workload power (mW)
     - Of which SRAMs (mW)
     - Measured by
   * - SS
     - 141.6
     - 110.3
     - sign-off, run 012
   * - SS
     - 143.6
     - 110.6
     - ``make report-power-corners``, run 012's layout
   * - TT
     - 149.8
     - 110.6
     - ``make report-power-corners``, run 012's layout
   * - FF
     - 161.7
     - 110.6
     - ``make report-power-corners``, run 012's layout

The SRAM figure is an estimate, and so is every total. The kit's SRAM
Liberty is a typical model only, so it gives the same power at every
corner, and the specification's 2.0 mW is added for each of the 18 SRAMs,
which makes about 6.1 mW each. The kit's extraction rules have one corner,
so only the cells' Liberty changes between the corners. The own
measurement reads 1.4% above sign-off's at SS, mostly in combinational
power, and neither counts glitches.

Static drop is to stay within 2% of each rail at SS (12.6 mV) for the macro
and your grid together, because their drops add. At 141.6 mW, fed over the
whole length of every M9 strap, sign-off read 1.34% on VDD (8.4 mV) and
1.63% on VSS (10.3 mV) in run 012, and the same on release 1.1's layout in
run 014 and on release 1.2's in run 018. The drop of your grid from its source to
the M9 straps must therefore stay within 4.2 mV on VDD and 2.3 mV on VSS.
Release 2.0 draws more and leaves your grid less (section Release 2.0).

Clocks
------

``clk`` enters at mid-west and ``ring_clk`` on the west edge. ``ring_clk``
is asynchronous to ``clk``, and you need not relate the two at the macro.
Both clocks must run while a reset is asserted.

The target for the insertion delay of ``clk`` to the registers and SRAM
clock pins is at most 380 ps at SS, with a skew of 60 ps. You balance that
delay against the transform and entropy clusters. Each Liberty model states
the insertion delay of both clocks in its comment, late and with the 5%
derate, over the registers and SRAM clock pins. The models of run 014 state
the following; release 1.2's, of run 018, state the same within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean, max, skew (ps)
     - ``ring_clk`` mean, max, skew (ps)
   * - SS
     - 184.0, 193.2, 25.7
     - 142.4, 145.7, 11.7
   * - TT
     - 146.2, 153.8, 23.0
     - 113.5, 117.0, 8.5
   * - FF
     - 126.2, 136.4, 25.0
     - 98.0, 101.7, 7.2

The models take these figures on sign-off's extraction. The project's own
clock check, on the router's extraction, reads 218.1 ps of insertion and
26.7 ps of skew for ``clk`` at SS in runs 012 and 014 (218.2 ps and 26.7 ps on
release 1.2's layout in run 018), against the 380 ps and 60 ps
targets.

Release 1.4 leaves the ``clk`` tree as it was and adds eight sinks to four
leaf nets of the ``ring_clk`` tree. Its models state a ``ring_clk`` mean,
max and skew of 142.5, 145.7 and 11.8 ps at SS, 113.6, 117.0 and 8.6 ps at
TT and 98.1, 101.7 and 7.2 ps at FF (run 023), and ``clk`` within 0.2 ps of
the table. The project's clock check on ``ring_clk`` reads 171.4 ps of
insertion and 12.3 ps of skew at SS over 1,573 registers (release 1.3 171.3
and 12.2 ps over 1,565).

Skew between neighbouring copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path across a seam runs from a register or lockup latch of one copy to
a register of the copy north of it, launched and captured by the same clock.
If the north copy's clock arrives later than the south copy's, the capture
moves later and the difference comes off the hold slack. If the south copy's
clock arrives later, the launch moves later and the difference comes off the
setup slack. The worst hold slack of the seam paths is therefore the most by
which the north copy's clock may lag, and the worst setup slack the most by
which the south copy's clock may lag. ``make check-abutment`` prints both for
each clock, mode and corner, in its lines that begin with ``abutment: pass
skew`` and ``abutment: skew allowance``.

The table gives the two-copy check of run 018, on release 1.2's layout; it
times ``func`` and ``shift``, and every figure equals run 014's on release
1.1's layout but the first, 158.1 ps there. Each copy carries
sign-off's parasitics, and the slacks already include the specification's
uncertainty (20 ps setup, 8 ps hold) and the 5% derate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - North copy later by at most (hold slack, ps)
     - South copy later by at most (setup slack, ps)
   * - ``ring_clk``
     - ``func``
     - FF
     - 158.2
     - 3,561.2
   * - ``ring_clk``
     - ``func``
     - SS
     - 344.9
     - 3,104.0
   * - ``ring_clk``
     - ``shift``
     - FF
     - 2,570.8
     - 2,349.9
   * - ``ring_clk``
     - ``shift``
     - SS
     - 2,671.1
     - 2,210.2
   * - ``clk``
     - ``func``
     - FF, SS
     - no path
     - no path
   * - ``clk``
     - ``shift``
     - FF
     - 2,572.8
     - 2,240.2
   * - ``clk``
     - ``shift``
     - SS
     - 2,664.4
     - 1,965.4

In ``func``, ``clk`` crosses the seam only on the scan chains, whose scan
inputs are unused while ``scan_en`` is 0, so the seam sets no bound on the
skew of ``clk`` in that mode. Over both modes and corners, the north copy's
``ring_clk`` may lag by at most 158.1 ps and the south copy's by at most
2,210.2 ps. For ``clk`` the bounds are 2,572.8 ps and 1,965.4 ps, both set
by the scan paths.

The ring paths across the seam run from the ring output register beside the
north pins of one copy into the ring input register beside the south pins of
the next. The flow holds the ring inputs for data that changes up to 60 ps
before the mean ``ring_clk`` arrival, and the ring input registers' own hold
repair adds the rest of the 158.1 ps.

Port budgets
~~~~~~~~~~~~

The port budgets count from the mean arrival of the clock at the macro's
registers, not from the pin, because the SoC balances the insertion delay.
Sign-off holds every port register within 33.7 ps of that mean arrival,
5% of the period, which is 30.6 ps in release 2.0. A budget is the part of
the period that your side takes outside the macro.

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
port. Inside the column only the ring and scan ports of the two end copies
see your logic, and every other ring and scan port meets the neighbouring
copy, which the skew figures above cover.

The ring column
---------------

You inject packets at ``ring_in_*`` of the southmost copy and receive them at
``ring_out_*`` of the northmost copy. Each copy samples the packet into its
ring input register beside the south pins, handles it in the next cycle, and
loads the result into its ring output register beside the north pins, which
drives ``ring_out_*``. A hop therefore takes two ``ring_clk`` cycles. A
packet that the southmost copy samples at one rising edge is on the
northmost copy's ``ring_out_*`` for you to sample 16 edges later. The ring
never waits, so you can inject one packet every cycle.

The packet fields and registers are given in the interface guide, sections
Register ring and Registers. Hop count h addresses the copy h places north
of the injection point, so hop 0 is the southmost copy and hop 7 the
northmost. A unicast packet with hop count 8 to 15 leaves the column with
``executed`` = 0 and its hop count lowered by 8. Check ``executed`` and
``error`` on every packet that returns.

Each copy refuses every write but one to ``ERRORS`` while its crossing to
the core is busy or its core is in reset, and ``WEIGHT_DATA`` writes while a
bank change is pending. A crossing request that the core does not answer
within 16 ``ring_clk`` cycles is dropped. Pace the writes to one copy as the
interface guide describes.

A copy in ring reset drops every packet it receives. Its ``ring_out_valid``
is 0 from its first cycle in the synchronized ring reset. The packet that it
sampled one edge before still executes, and a write in it takes effect, but
that packet is not forwarded. Because no packet passes a copy in reset, a
ring reset of one copy stops the whole column, so drive ``ring_rst_n`` of
every copy from one source.

Resets
------

At power-up, start both clocks and hold ``rst_n`` and ``ring_rst_n`` of every
copy low for at least two periods of their own clocks, with ``scan_en`` and
``test_mode`` at 0 at the southmost copy. Then release the resets in either
order. The ring domain sends its reset configuration to the core, and
``coef_ready`` rises once both domains have left reset and the core has taken
that configuration. Configure each copy over the ring, load its weights, and
start its traffic with a transfer that carries ``coef_row_first``, because
every block before the first row start after a core reset gets a record with
``res_error``.

You may reset the core of one copy alone. Its stream in progress stops
without ``lvl_last``, and coded records whose streams have not arrived never
get them. Reset the entropy side's pairing of records and streams together
with that copy's ``rst_n``, and let it wait for ``lvl_first`` before it takes
the next stream. The copy's ring configuration survives, and the ring domain
sends it to the core again before ``coef_ready`` rises.

A ring reset is always column-wide (see The ring column). The cores keep
running on their committed configuration through it. Afterwards the ring
registers no longer show what the cores use, so write every configuration
register of every copy again, ``BANK`` included, before you load weights.

Scan and test
-------------

Each copy has 16 core chains on ``clk`` and one ring chain on ``ring_clk``.
Chain j of one copy continues into chain j of the copy north of it, so a
column of eight has 17 chains, each running through all eight copies. You
drive ``scan_in[15:0]``, ``scan_in_ring``, ``scan_en`` and ``test_mode`` at
the southmost copy and observe ``scan_out[15:0]`` and ``scan_out_ring`` at
the northmost copy. ``scan_en_out`` and ``test_mode_out`` of each copy feed
``scan_en`` and ``test_mode`` of the next one by abutment.

The chains are stitched by location after placement, with the core flops
shared evenly over the 16 core chains and every ``ring_clk`` flop in the ring
chain. Runs 012 and 014 have 16 core chains of 1,020 or 1,021 flops and a ring chain of
1,564 flops, the ring output register included. A core chain through eight
copies is therefore 8,160 or 8,168 flops long, and the ring chain 12,512.

A test runs in two modes of the macro, ``shift`` and ``capture``, both at
200 MHz on both clocks, and both with ``test_mode`` at 1. Each tester cycle
starts with the rising edge of the clocks that pulse in it.

#. Assert ``rst_n`` and ``ring_rst_n`` of every copy, with both clocks
   running.
#. Set ``test_mode`` to 1. It may change only while both resets are
   asserted and ``scan_en`` is 0; wait 20 ns before the next clock edge
   that matters, with the clocks at the shift rate or stopped. That covers
   its seven pass-throughs, your 1.6 ns and the reset selects.
#. Release both resets and keep them released while the chains shift. With
   ``test_mode`` at 1 the reset synchronizers are bypassed, and the reset
   pins act on the registers in the cycle in which they change.
#. Load: set ``scan_en`` to 1 and shift on both clocks, pulsing together,
   at up to 200 MHz. ``scan_en`` also opens every clock gate.
#. After the last load edge, set ``scan_en`` to 0.
#. Capture in two cycles: pulse ``clk`` once with ``ring_clk`` low, then
   ``ring_clk`` once with ``clk`` low. Never pulse both in one cycle while
   ``scan_en`` is 0. A pattern may hold ``rst_n``, ``ring_rst_n`` or both
   low through these two cycles, and must drive them high again before the
   first unload edge.
#. After the ``ring_clk`` capture edge, set ``scan_en`` to 1, and unload
   while the next pattern loads.
#. To return to functional operation, set ``scan_en`` to 0 first, since
   with ``scan_en`` at 1 every register takes its scan input and no reset
   reaches it. Then assert both resets for three cycles of each clock, set
   ``test_mode`` to 0, wait 20 ns, keep the resets asserted for three more
   cycles of each clock so that the synchronizers fill and the registers
   take their reset values, and release them as at power-up.

The clocks take turns in capture because the macro's two clock trees are
not balanced with each other, and neither are yours. With ``ring_clk``
pulsing a cycle after ``clk``, a crossing in either direction has one
period, 5 ns less the skew between the trees, and no hold race. A clock gate passes its
capture pulse only if the enable that the load set is 1, so the registers
behind a closed gate unload the bits they were loaded with. The SRAMs read
and write while the chains shift and in the ``clk`` capture cycle, with
addresses and data from the chain contents: treat their outputs as unknown
in your patterns (1,536 output bits a copy), mask the bits captured from
them, and after a test reset both domains, configure every copy and load
its weights again. The SRAMs and the logic that only their outputs reach
are not tested by scan, and the macro has no memory self-test. The capture
cycles run at 200 MHz, so these patterns screen stuck-at faults, not delay
faults of the 1.485 GHz paths (1.6335 GHz in release 2.0).

Every chain ends in a lockup latch on its own clock in each copy, so the
next copy receives the data half a period (2.5 ns) after the edge, which
gives the seam its hold margin in ``shift``. In ``capture`` the latch
passes the last flop's captured bit to the north copy's first flop, which
takes it at the first unload edge, a shift edge. The path across each seam,
from a lockup latch to the next copy's first flop, is timed by the
two-copy timing run in ``shift`` (section Abutment); the 1.6 ns budgets of
``scan_in*`` and ``scan_out*`` are yours at the column's ends only.

Strobe ``scan_out*`` and ``scan_out_ring`` of the northmost copy late: the
lockup latch opens when its clock falls, 2.5 ns after the edge that
shifted the bit, and the bit is at the pin by 3.4 ns and holds until the
latch opens again 2.5 ns after the next edge. With your delay of up to
1.6 ns, the bit is steady at your tester from 5.0 ns to 7.5 ns after the
edge that shifted it, plus your minimum delay, so strobe it in the first
half of the next cycle.

The ``capture`` mode times the following inputs at each copy, as budgets
from the mean clock arrival at that copy's registers. They hold at every
copy of the column of eight.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Input
     - Budget
     - What it asks of you
   * - ``scan_en``
     - 0 to 3.35 ns, ``clk`` and ``ring_clk``
     - Change ``scan_en`` no earlier than the later of the two clock edges
       at the southmost copy, and bring it there within 1.6 ns of the
       earlier one, with the skew of each clock between the southmost and
       northmost copies taken out of that 1.6 ns. Each copy
       passes it north within 0.25 ns, so the northmost copy sees it by
       3.35 ns, and its enable tree reaches every scan enable of both
       clocks in the 1.63 ns left.
   * - ``rst_n``
     - 0 to 1.6 ns, ``clk`` and ``ring_clk``
     - Each copy's reset pins come from your reset source, not from the
       copy to the south; change them with ``scan_en``. In ``capture`` the
       core reset pin also reaches the ring's synchronizer of the core
       reset, so it meets its budget against both clocks.
   * - ``ring_rst_n``
     - 0 to 1.6 ns, ``ring_clk``
     - As ``rst_n``, on ``ring_clk`` alone.
   * - ``test_mode``
     - none
     - Static in ``shift`` and ``capture``; see the steps above.
   * - ``scan_in*``, ``scan_out*``
     - 1.6 ns
     - As in ``shift``, on the clock of each chain, at the end copies only.

Release 1.2 meets these budgets at SS, TT and FF in sign-off's ``capture``
mode (run 018). With ``scan_en`` at its 3.35 ns, the worst scan enable has
+289.9 ps of setup at SS, and the earliest change, at 0, leaves +14.0 ps of
hold at FF. The reset pins keep +2,723.6 ps (``rst_n``) and +1,280.9 ps
(``ring_rst_n``) of setup at SS and +32.9 and +25.1 ps of hold at FF.
``scan_en_out`` and ``test_mode_out`` followed their inputs within 170.8
and 97.3 ps at SS, inside the 0.25 ns share of each copy. The scan shift
and scan capture simulations of the routed netlist pass: every chain
shifts, and in 29 patterns every one of the 17,887 flops took its
functional input, with it different from its scan input at least once,
and every clock gate opened.

Scan chain description
~~~~~~~~~~~~~~~~~~~~~~

``qnt_scan_chains.json`` describes the 17 chains of one copy so that your
pattern generation can read them. It is a JSON file in the project's own
format, named ``qnt-scan-chains`` version 1, not a DEF ``SCANCHAINS``
section or a STIL file, so make your reader refuse any other format name
or version. ``make views`` traces the chains in the routed layout and
writes the file beside ``qnt.v``. Every instance name in it is the name of
an instance in ``qnt.v``, the escaped identifier without its backslash and
closing space (for example ``g_lane[0].u_lane.clipped_5[11]$_DFF_P_``).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Key
     - Content
   * - ``format``, ``version``
     - ``"qnt-scan-chains"`` and 1
   * - ``design``
     - ``"qnt"``
   * - ``generated``
     - the script and the layout files that wrote the file
   * - ``modes.shift``
     - the levels held while the chains shift (``scan_en``,
       ``test_mode``, ``rst_n`` and ``ring_rst_n`` all at 1), ``clocks``,
       the clocks that pulse together in every shift cycle, and
       ``period_ns``, 5.0
   * - ``modes.capture``
     - ``scan_en`` 0 and ``test_mode`` 1, ``clock_order``, the clock that
       pulses once in the first capture cycle and the one that pulses once
       in the second (``clk``, then ``ring_clk``), ``pattern_inputs``, the
       reset pins that a pattern may drive low through both capture
       cycles, and ``period_ns``, 5.0
   * - ``chains``
     - one object for each chain, core chains 0 to 15 and then the ring
       chain
   * - ``non_scan_cells``
     - from release 1.4: the flip-flops on no chain that a metal-only
       change put to use, each with ``instance``, ``cell``, ``clock`` and
       ``edge`` as in a chain, and ``state``, ``"unknown"``

.. list-table:: Keys of a chain
   :header-rows: 1
   :widths: 25 75

   * - Key
     - Content
   * - ``scan_in``, ``scan_out``
     - the chain's ports
   * - ``clock``, ``edge``
     - the clock port whose tree reaches every cell and the lockup latch of
       the chain, and the edge on which the cells shift (``"rising"``)
   * - ``length``
     - the number of scan flops, without the lockup latch
   * - ``scan_out_inverted``
     - 1 if ``scan_out`` shows the complement of the bit that you applied
       at ``scan_in`` ``length`` shift cycles earlier
   * - ``lockup``
     - the lockup latch: ``instance``, ``cell``, ``transparent``
       (``"low"``, open while its clock is low), and ``d_inverted`` and
       ``q_inverted``, its inversion at D and at Q relative to ``scan_in``
   * - ``cells``
     - the scan flops in order from ``scan_in`` to ``scan_out``, each with
       ``instance``, ``cell``, ``si_inverted`` (1 if the SI pin sees the
       complement of ``scan_in``) and ``qn_inverted`` (1 if QN holds the
       complement of the bit that was at ``scan_in``)

The kit's scan flop has only an inverted output, so the inversion
alternates from cell to cell, and ``qn_inverted`` is always the complement
of ``si_inverted``. The inversions include the buffers and inverters that
the layout put on the chain nets.

The lockup latch adds no shift cycle. In a load of ``length`` cycles, the
first bit that you apply ends in the last cell, ``cells[length-1]``, and
the last bit in ``cells[0]``. To load the value v into the QN of a cell,
apply v XOR ``qn_inverted``. When you unload, a cell whose QN holds v shows
v XOR ``qn_inverted`` XOR ``scan_out_inverted`` at ``scan_out``, and the
first bit out comes from the last cell.

In the column, chain j runs through all eight copies with no inversion at
the seams. Number the copies k = 0 to 7 from the south. Relative to the
column's ``scan_in``, a cell of copy k is inverted by its ``qn_inverted``
XOR k times the chain's ``scan_out_inverted``, modulo 2. A chain of even
length does not invert, and one of odd length does. In releases 1.2 to
1.4 the core chains 5, 10 and 15 are the odd ones, so over eight copies no
chain inverts.

A non-scan cell is clocked in shift and capture like any register on its
clock, but no chain loads or unloads it, and it has no reset. Release 1.4
lists the eight flip-flops of ``ERROR_ADDR`` (``spare_g01_ff0`` and
``_ff1``, and the same of ``spare_g23``, ``spare_g26`` and ``spare_g40``)
on the rising edge of ``ring_clk``. Their scan select carries the
register's load enable, so they cannot join a chain. Treat their state as
unknown in every pattern, and mask any bit that the ring output register
captures from them.

``make check-scan-chains`` traces every chain in the routed netlist from
its ``scan_in`` port through the SI and QN pins, the buffers and inverters
on the way and the lockup latch to its ``scan_out`` port. It compares the
result with the description and fails on any difference in the number of
chains, their ports, length, order, cell types, clock and edge, inversion,
lockup latch, or the ``scan_en`` level that selects the scan inputs. The
free spare flip-flops are in ``qnt.v`` but not in the description, and the
check also fails on a spare flip-flop that is on a chain, and on a register
that is on no chain unless it is a free spare or, from release 1.4, a
non-scan cell of the description that the change's plan puts to use. The check knows the cells by their names in the kit, and the
script that writes the description knows them by their Liberty functions,
so the two do not share a view of the cells.
``make check-scan-chains-fault`` runs the check on two faulty copies of the
description, one with two neighbouring cells of chain 7 swapped and one
with the inversion of one ring chain cell flipped, and passes only if the
check fails on each copy at that place alone. Both passed on release 1.2's
layout in run 019, and on release 1.3's layout in run 020, where the check
found 17 chains of 17,887 flops and the 102 spare flip-flops on no chain.
From release 1.4 the fault case also drops one non-scan cell from a copy
of the description. On release 1.4's layout the check finds 17 chains of
17,887 flops as described and 102 spare flip-flops on no chain, 8 of them
the non-scan cells of the description, and all three fault cases fail at
their cells alone (run 023). The check takes ``test_mode``'s level, the shift
clocks and the capture order from the test procedure rather than tracing
them, and it does not show that the chains shift, which the scan shift and
capture simulations do.

Spare cells and metal-only changes
----------------------------------

Release 1.3 leaves spare cells in the macro so that a functional fix can be
made later by a change of metal alone. Such a change keeps every cell in
its place and redraws only wires and vias, so the layers below V1 stay as
they are. The specification, section Spare cells and metal-only
changes, gives what a group holds, how its cells are tied, the reach D_MAX
within which every register has a group, and the layers that such a change
may touch. These notes tell you how to plan a change from the hand-off
views.

The spare list
~~~~~~~~~~~~~~

``qnt_spares.txt`` lists the groups, one line a group after a comment line
that begins with ``#``. The fields are separated by spaces.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Field
     - Content
   * - name
     - ``spare_gNN``, with NN from 00
   * - x, y
     - the origin of the group's tie cell in um, from the macro's
       lower-left corner in R0
   * - seed
     - the unit at whose registers the group was seeded (for example
       ``ring`` or ``lane_3``), or ``cover`` for a group added to reach
       the registers that the seeded groups did not
   * - cells
     - the group's 15 instances, separated by commas, the tie cell first;
       from release 1.4 each one followed by its state, ``:free``, or
       ``:used:`` and the function that the change gave it (for example
       ``spare_g26_ff0:used:error_addr[0]``)

To plan a fix, find in ``qnt.v`` the registers and nets that it changes.
``qnt.gds`` carries the cells without their instance names, so take the
places of those registers from ``qnt.def``, the routed layout of the
release, and choose the groups whose tie cells lie nearest them by
Manhattan distance. Every register has at least one
group within D_MAX, and the cells of a group stand close around its tie
cell. Each free spare's inputs are on the group's tie net
(``spare_gNN_tie_net``) and its output is open, so the fix cuts the tie
wires of the inputs that it uses and routes the new connections. A free
spare flip-flop has its clock tied low and is on no scan chain. A fix that clocks
one adds a sink to a clock tree and either leaves it off the chains, where
your pattern generation must treat its captured value as unknown, or
splices it into a chain, which changes the chain description.

In release 1.3 every spare in the list is free. A release that uses spares
writes the list again from its layout, and the spare check compares the
list with the layout. A spare keeps its name when a fix uses it. The list
marks it as used, and a spare is free when every input is on its group's
tie net and its output has no net. Release 1.4 uses 42 spares of the
groups ``spare_g00``, ``spare_g01``, ``spare_g03``, ``spare_g12``,
``spare_g23``, ``spare_g26``, ``spare_g34``, ``spare_g40`` and
``spare_g48``, among them the two flip-flops of each of ``spare_g01``,
``spare_g23``, ``spare_g26`` and ``spare_g40``. Every other spare stays
free.

The free spares drive nothing and take no clock, so they add no arc to
the models and no load to your clock or scan connections. An unused spare
has no function, so count its faults as unused, not untestable, when you
merge the macro's pattern results into the chip's coverage. A spare gate
that a fix uses is tested through the chains like any other logic, unless
only a non-scan cell observes or controls it. In release 1.4 scan cannot
test the eight flip-flops of ``ERROR_ADDR``, their inverters, the four
buffers that drive only their SI nets and the register-bit inputs of the
eight read gates (specification, section Spare flip-flops), so count
those faults as untestable.

The revision field
~~~~~~~~~~~~~~~~~~

Each bit b of the field is a net (``u_ring.revision[b]``) on one of two tie
cells that stand side by side, ``u_ring.u_revision.g_bit[b].u_high``
(``TIEHIx1``) and ``u_ring.u_revision.g_bit[b].u_low`` (``TIELOx1``). In
release 1.3 bits 0, 1 and 4 are on ``u_high`` and the other five on
``u_low``. Release 1.4 (0x14) moves bits 0 and 1 to ``u_low`` and bit 2 to
``u_high``, so bits 2 and 4 are on ``u_high``. Every later metal-only release writes its own number, by moving
the net of each bit that changes from one cell's output pin to the
other's. The specification, section Revision field,
gives the encoding and an example.

Layers
~~~~~~

A metal-only change routes on M2 to M7 with the vias V1 to V6, and reaches
the cells' pins through V1 onto M1, or on M2 at the D, SE and SI pins of
the scan flip-flops. It leaves M1, the cells with everything drawn inside
them, the fill, the rails, the power grid (specification, section Power
grid) and the pins as they are. The abstract, which blocks M1 to M7 over
the whole macro, does not change, so your floorplan, your routing around
the column and your supply grid need no change.

After a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~

The change is a new release of the macro, built as an ECO on the last
released layout, and it is checked as every release is:

* sign-off in ``func``, ``shift`` and ``capture`` at SS, TT and FF, with a
  frozen table that takes the released layout as its start and keeps
  ports, pins, pin order, outline, clock tree, placement and base layers,
  with M1, M8 and M9 as the base layers (a spare flip-flop that the fix
  clocks is named as an exception to the clock tree);
* the proofs of the routed netlist against the patched RTL and against
  its synthesis, with a map from each new register to the spare
  flip-flop that holds it;
* the project's own checks on the layout, among them the four-state reset
  simulation of the routed netlist, the scan shift and scan capture
  simulations, the check of the scan chain description, and the check of
  the spare groups and the revision ties;
* the comparison of its GDS with the last release's (``make
  check-masks``), which must find only V1 to M7 changed and names the
  masks that a respin needs;
* new views, with the boundary check, the abstract check, which must find
  ``qnt.lef`` unchanged, and the two-copy check.

You receive a new ``qnt.gds``, ``qnt.v``, SPEF, Liberty and spare list,
and a new scan chain description if the fix spliced a flip-flop into a
chain or uses one off the chains. Read ``ID`` to confirm the release on
the chip (interface guide, section Telling the releases apart). Release
1.4 is the first such change (section Release 1.4).

Hand-off files
--------------

``make eco13-views`` writes the hand-off files of release 1.3 into
``build/eco13/flow/views``, with the spare list ``qnt_spares.txt`` and the
routed layout ``qnt.def`` that the third ECO writes. It needs release
1.3's layout from ``make eco13-layout`` and its sign-off's parasitics,
which it reads from ``build/signoff/qnt_1_3/parasitics``.
``make eco12-views``, ``make eco-views`` and ``make views`` do the same
for the layouts of releases 1.2, 1.1 and 1.0. ``make signoff`` runs the
whole chain from a clean checkout: release 1.0's synthesis, layout,
sign-off and own checks, then the four ECOs, release 1.4's sign-off and
own checks, release 1.0's views, and release 1.4's views with the
boundary, abstract, chain and two-copy checks. Release 1.3's sign-off
stays runnable as ``make eco13-signoff``. The files of release 1.3 come
from its release run, run 020 on commit 40dfe75, and none is kept in the
repository.

Release 1.4's layout is built by ``make eco14-layout`` from release 1.3's,
into ``build/eco14/flow``, and its spare list and scan chain description
take the change's plan (``eco/release_1_4_plan.txt``) for the functions of
the used spares and the non-scan cells. The files of release 1.4 come from
its release run, run 023, on commit 6adfb8d, and ``make eco14-views``
writes them.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - File
     - Content
     - Built by
   * - ``qnt.gds``
     - the layout, with the SRAMs as black boxes
     - ``make backend``, copied by ``make views``
   * - ``qnt.lef``
     - outline, signal pins, the M9 straps as supply pins, and the
       obstructions of M1 to M9 (see Placing the column)
     - ``make views``
   * - ``qnt_ss.lib``, ``qnt_tt.lib``, ``qnt_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C), each stating the insertion delay of both clocks,
       with the arcs of ``func`` and ``capture`` selected by ``test_mode``
     - ``make views``
   * - ``qnt.v``
     - the flat netlist with the scan chains, without taps, fill, antenna
       and end cells, and without supply pins
     - ``make views``
   * - ``qnt_scan_chains.json``
     - the scan chains of one copy for pattern generation: ports, clock,
       order and inversion of the cells, lockup latch, the levels of
       ``scan_en`` and ``test_mode`` in ``shift`` and ``capture``, and from
       release 1.4 the non-scan cells (see Scan chain description)
     - ``make views``
   * - ``qnt_ss.spef``, ``qnt_tt.spef``, ``qnt_ff.spef``
     - sign-off's extraction of the routed macro, one file a corner
     - sign-off, copied by ``make views``
   * - ``qnt.sdc``
     - the macro's functional constraints with the port budgets, as the
       routed layout reads them
     - ``make views``
   * - ``qnt_capture.sdc``
     - the macro's capture constraints with the port budgets, as the
       routed layout reads them
     - ``make views``
   * - ``qnt_spares.txt``, ``qnt.def``
     - release 1.3 on: the spare groups, one line a group, from release
       1.4 with each cell's state, and the routed layout with every
       instance's place (see Spare cells and metal-only changes)
     - the release 1.3 ECO, copied by ``make eco13-views``

The hand-off has no constraints file of ``shift``. That mode runs both
clocks at 5.0 ns, as ``qnt_capture.sdc`` does, with the same port budgets
and the crossing bounds of ``qnt.sdc``, and holds ``scan_en``,
``test_mode``, ``rst_n`` and ``ring_rst_n`` at 1 (specification, section
Timing exceptions). ``qnt_capture.sdc`` times every port that ``shift``
times.

The kit's extraction rules have one corner, so the three parasitic files
hold the same resistance and capacitance. Each model is written on its
corner's parasitics in a session that loads only that corner.

Each model joins two models of its corner, written in sessions of their
own under the functional and the capture constraints, both without the port
driver, because a driver on the clock port would add its delay to every
arc. The functional one leaves ``scan_en`` and ``test_mode`` free and times
the scan ports, so it carries the scan and pass-through arcs. Where the
modes differ, the cell holds both sets of arcs under a Liberty mode on
``test_mode``: at 0 your timer uses the functional arcs, at 1 the capture
arcs. These are the arcs of ``rst_n`` and ``ring_rst_n`` to their clocks
(at the synchronizer's first stage in ``func``, through the bypass in
``capture``, where ``rst_n`` also reaches ``ring_clk``), the capture-only
paths from ``rst_n`` to ``coef_ready``, ``lvl_valid`` and ``res_valid`` and
from ``ring_rst_n`` to ``ring_out_valid``, and the clock-to-output arcs of
those four outputs. Set the case analysis on the ``test_mode`` pin of every
copy, because the model does not pass a constant on to ``test_mode_out``; a
copy whose ``test_mode`` is free takes both sets of arcs.

``make check-boundary`` times the routed macro and each model alike in
``func`` and in ``capture``, each under its own constraints, and fails on
any arc more than 10 ps apart or on any arc of the model that no mode
compares. ``shift`` is not timed there: with ``scan_en`` held at 1 the open
timer passes no clock through a clock gate's test enable, and ``capture``
times every port that ``shift`` does. The pass-through of ``test_mode``,
which every mode holds constant, is timed in ``capture`` with ``test_mode``
released. The check does not compare six arcs: the functional hold of
``rst_n`` and of ``ring_rst_n`` (``func`` drops hold on these asynchronous
pins and ``shift`` holds them at 1), and the minimum pulse width and period
of each clock, which are limits of the clock waveform that sign-off checks
on the macro. In run 018, on release 1.2's layout, 966 of 972 arcs were
compared at each corner, 1,736 in ``func`` and 1,912 in ``capture``. The
worst were 3.3, 2.2 and 1.5 ps in ``func`` (clock-to-output of
``ring_out_valid``) and 8.9, 6.3 and 4.8 ps in ``capture`` (setup of
``rst_n`` at the clock gate enable of ``u_cfg_rx``) at SS, TT and FF.
``make check-boundary-fault`` moves the
capture setup of ``rst_n`` to ``clk`` by 20 ps in a copy of the SS model
and passes only if the check fails at that arc alone.

``make check-lef`` compares the abstract's size, pins and obstructions with
the GDS's pin shapes and labels, and fails on any difference. In runs 014
and 018 it found no difference in the size and the 475 pins in 695 shapes. ``make check-lef-fault`` moves one pin of a copy by one
M4 track and passes only if the check reports it.

The routed netlist of release 1.0 is proved against its RTL with ``scan_en``
at 0 (``make equiv-route``), and the ECOs' netlists against the patched RTL
(``make eco-equiv``, ``make eco12-equiv``, and sign-off's own proof against
the patched synthesis). ``make check-views-slack`` times ``qnt.v`` with each
corner's SPEF in every mode that sign-off timed, in the open timer, and fails
if the setup or hold slack of any corner is more than 1 ps from sign-off's.
On run 012's layout every figure came within 0.3 ps, on release 1.1's of run
014 within 0.2 ps, and on release 1.2's of run 018 all 18 figures of the
three modes within 0.74 ps (setup in ``func`` at FF).

State
-----

Release 2.1 is commit d572d54, from its release run, run 028, which
ended SIGNOFF PASS. Release 2.0 is commit e84ad4f (run 026, SIGNOFF PASS).
The make targets of releases 1.1 to 2.0 that these notes name (``make
eco-views`` to ``make eco14-views``, and ``make fast-views`` for release
2.0) run at commit ea23f76; from release 2.1 on, the build makes release
1.0 and release 2.1 alone.
Release 1.4 is commit 6adfb8d, from its release run,
run 023. It is not signed off in full: the release run's verdict is
SIGNOFF OPEN with the three rows of ``signoff/pending`` that section
Release 1.4 describes. Release 1.3 is commit 40dfe75, whose release run,
run 020, gave SIGNOFF PASS for release 1.0's layout and release 1.3's.
Release 1.2 is commit 8a5cb23 (run 018), release 1.1 is commit fd6616c
(run 014) and release 1.0 is commit 9cec535 (run 012). What stays open is
listed in the README, section Open items.
