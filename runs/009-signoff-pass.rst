Sign-off pass
=============

``make signoff SIGNOFF_ARGS=--record`` rebuilt commit 69c53bc from
synthesis to GDS and ran the whole sign-off in 47 minutes. It gave SIGNOFF
PASS with 28 checks passed and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  size, design, placement, structure, equiv, crossings, lvs, electrical, parasitics,
         slack (36 of 36), corners, grid, coverage, bench, macros, gatesim (20 of 20), rtl,
         routing, drc, exceptions, constrained (19 of 19), clocks (16 of 16), sdc, power,
         mutants, ir, goals, lock
   N/A   frozen, rebuilt, antenna, levels, faults, record (22 figures written)
   pass ir  drop/VDD 1.1417 % (at most 2), 7.19 mV at clkbuf_sram_6 (27.054, 125.01)
   pass ir  drop/VSS 1.347 % (at most 2), 8.49 mV at clkbuf_leaf_99_clk (151.578, 124.74)
   pass mutants control 95 % (at least 70), 19 of 20 caught
   SIGNOFF PASS qnt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What changed since run 008
--------------------------

* ``constrained``: the scan ports have their shift budgets in both modes,
  and ``func`` cuts them. With ``scan_en`` held at 0 no flop takes a scan
  input, which the proof of the routed netlist with ``scan_en`` at 0 shows
  (``make equiv-route``), and a scan output feeds only the next copy's scan
  input. The flow lifts the cut for hold repair, so the shift paths still
  get their hold buffers.
* Static drop: ``signoff run --only ir`` on the layout of run 008 read
  2.79% on VDD (17.6 mV at ``clkbuf_sram_5``, 71.0 x 43.5 um). The misses
  were 241 rail pins in six row pieces of 4 to 9 um, next to SRAM clock
  buffers, in the channel east of the weight banks and above the SRAM tops,
  each fed from one M5 strap only. The M5 straps now stand 5.4 um apart for
  each net instead of 10.8 um. The router's own drop estimate (6.1 mW for
  each SRAM, 20% activity) went from 2.97% to 1.83%, and sign-off read
  1.14% on VDD and 1.35% on VSS.
* Pass-through: the new script read 1181.6 ps from ``scan_en`` to
  ``scan_en_out`` on the layout of run 006. The output buffer hung at a
  leaf of the ten-level enable tree, and the repairs after the tree moved
  it there again after every fix. The stitch stage now connects it to the
  port net before it buffers the enable, and marks the two cells of that
  path so that later repairs leave them: 172.7 ps.
* ECO: a scripted stage now follows detailed routing. It reads the router's
  extraction, repairs setup at SS with ``scan_en`` held and hold at FF with
  it free (margins 5 and 12 ps), removes the wires of every touched net and
  routes them again. Here it changed 2,178 cells, for hold on shift paths,
  and took FF hold with the enable free from 8.2 to 13.4 ps, with 0 router
  violations and 0 unrouted nets.
* Placement: after the constraint change, the placement estimate met
  (+31.5 ps) but global routes read -36.7 ps on a lane rounding path
  through the congested middle. A last setup repair on global routes gives
  +36.0 ps placed and +37.6 ps on global routes.
* The freed scan output nets are named ``scan_out_N_chain``, because a
  parasitic reader given an instance path took the bracket for a bus index.
* The testbench gained two directed cases that catch the map write-enable
  mutant of run 008 (control mutants 18 of 20 to 19 of 20).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - Setup slack, func, SS / TT / FF (ps), outputs included
     - +8.5 / +124.6 / +167.9
     - +22.3 / +149.6 / +183.2
   * - Hold slack, func, SS / TT / FF (ps)
     - +26.4 / +12.6 / +1.7
     - +33.6 / +21.7 / +12.0
   * - Setup slack, shift, SS / TT / FF (ps), outputs included
     - +343.0 / +460.6 / +520.0
     - +339.7 / +456.1 / +516.1
   * - Hold slack, shift, SS / TT / FF (ps)
     - +17.8 / +6.2 / +0.04
     - +33.6 / +21.7 / +12.0
   * - Static drop, VDD / VSS
     - 2.79% / not reached
     - 1.14% / 1.35%
   * - Power at SS, workload (mW)
     - not reached
     - 139.4, of which SRAMs 110.3
   * - Clock insertion and skew of ``clk`` after routing, 5% derate (ps)
     - 213.6 and 34.0 (run 006)
     - 229.3 and 42.6
   * - Router violations, DRC outside the stock rules, unrouted nets
     - 0, 0, not judged
     - 0, 0, 0
   * - Placed cells, utilization (sign-off placement check)
     - 13,027 um2
     - 86,566 cells, 13,226 um2, 64.3%
   * - SLVT share of the logic cells
     - 4.7% (run 006)
     - 5.5%
   * - Coverage, lines and branches
     - 99.3%, 98.4%
     - 99.3%, 98.4%
   * - Mutants, all and control logic
     - 100%, 90%
     - 100%, 95%

TNS is 0 in every mode and corner, because no slack is negative. Global
routing ended with 3 tracks of overflow over the adjusted capacity on 3
gcell edges, each with free tracks, and detailed routing with 0 violations.
The 51,971 DRC markers in the deck's 92 sampled windows lie in the 14 rules
that stock blocks break too, which sign-off does not judge.

The flow's own extraction read SS setup +14.0 ps and FF hold +13.4 ps;
sign-off read +22.3 ps and +12.0 ps.

Own checks on the same layout
-----------------------------

.. code-block:: text

   check: PASS no control output is unknown in or after reset, and none offers a transfer in reset
   scan_shift: PASS every chain shifts
   check: pass insertion 229.3 ps within 380 ps
   check: pass skew 42.6 ps within 60 ps
   check: pass SLVT share 5.46 % within 25 %
   check: pass scan_en to scan_en_out 172.7 ps within 400 ps
   check: pass test_mode to test_mode_out 141.5 ps within 400 ps
   check: all passed   (floorplan and scan check: utilization, pins, macros, layers)

Two copies abutted (``make check-abutment``), with sign-off's SS and FF
parasitics of the macro for each copy:

.. code-block:: text

   abutment: pass pin_seam: 68 of 68 pins of B meet their own partner of A, bit for bit
   abutment: pass supply_seam: 36 VDD and 37 VSS M9 straps run the full height, the same x on both edges
   abutment: abutted seam strip: 21430 markers; one copy's north and south edge strips: 11272 + 10158
   abutment: pass drc: the seam adds no marker of the kit's deck
   func FF   ring hold +120.7 ps, setup +3384.0 ps (49 seam nets)
   shift FF  scan hold +2583.6 ps, setup +2199.6 ps (16 chains); ring chain hold +2637.3 ps
   func SS   ring hold +258.6 ps, setup +2746.3 ps
   shift SS  scan hold +2704.8 ps, setup +1867.8 ps; ring chain hold +2814.9 ps

The DRC markers on the strips, 3 um each side of the seam, lie in the same
stock rules as in one copy, many of them at the strip's clip lines; the
seam adds none and removes none. The ring hold of +120.7 ps at FF is the
skew of ``ring_clk`` that the chip may spend between neighbouring copies.

Hand-off views and the boundary check (``make views check-boundary``) on
the same layout, with the views constraints of commit 4a275b3:

.. code-block:: text

   boundary: ss compared 1880 arcs, worst difference 25.76 ps, 6 over 10 ps, 0 on one side only, 0 unread
   boundary: ss FAIL output_min ring_out_data[0] ring_clk rise fall: macro 410.45, model 384.69, difference -25.76 ps
   boundary: ss FAIL output_max ring_out_data[3] ring_clk rise rise: macro 1173.93, model 1185.10, difference +11.17 ps
   boundary: tt compared 1880 arcs, worst difference 17.44 ps, 5 over 10 ps, 0 on one side only, 0 unread
   boundary: ff compared 1880 arcs, worst difference 12.83 ps, 5 over 10 ps, 0 on one side only, 0 unread

On the layout of run 008, with test_mode free, the check had failed at every
corner by up to 433 ps: the open reset bypass made ``rst_n``,
``ring_rst_n`` and ``test_mode`` data inputs of most registers and of the
ring outputs. The views constraints now hold the bypass closed, and those
arcs match within 4.8 ps. What remains are ``ring_out_data`` arcs through
AO332 and AO32 cells, whose state-dependent arcs the model writer and the
open timer of the check read differently (AO332x2 A2 to Y falling: 47.4 ps
against 72.1 ps on the same slew and load); the writer's model agrees with
its own flat timing of the macro to 0.1 ps. It stands in
``signoff/pending``. OpenSTA's own model writer, tried as a stand-in at
SS, missed all 1,880 arcs by up to 757 ps.

A copy of the routed netlist with one AND2 changed to an OR2 failed
``make equiv-route``: the checker found no proof (exit 2), which the recipe
fails like a difference.

The surviving mutant (lane 2's ``valid_q`` without its reset) changes no
port for any input, and the design review records the argument.
