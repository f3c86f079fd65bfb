Release 1.1
===========

Run 014 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit fd6616c, with an empty build folder. It rebuilt release 1.0 from its
frozen RTL and scripts and signed it off again, ran the project's own
checks on that layout, made the release 1.1 ECO on its routed database,
signed the ECO layout off with ``signoff/qnt_eco.toml``, ran the project's
own checks on it, and built the hand-off views of the ECO layout with their
checks. Both configurations gave SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS qnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qnt-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
   * - Synthesis and layout of release 1.0
     - 04:20
     - 8 min
   * - Whole run
     - 04:20
     - 147.2 min, exit 0
   * - Sign-off of release 1.0 (``qnt``)
     - 04:28
     - 40.8 min
   * - Own checks on release 1.0, synthesis of the patched RTL, the ECO
     - 05:09
     - 3 min (the ECO itself 17 s)
   * - Sign-off of the ECO (``qnt-eco``)
     - 05:12
     - 49.4 min
   * - Own checks on the ECO layout, views and their checks
     - 06:02
     - 48 min, beside a CI run on the same machine

The ECO against its own targets
-------------------------------

The targets were set from the gate plan (specification, section Release
1.1 ECO) and tightened once in run 013, when the frozen check showed that
it does not count fill.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 478 s
   figures: cells_added=41 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=84

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 014
   * - Cells added
     - at most 41
     - 41
   * - Cells removed
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
   * - Cells resized
     - no target
     - 0
   * - Nets routed again
     - at most 85
     - 84

The frozen check found no change in ports, pins, pin order, outline, clock
tree or placement. The ECO took 3,870 fill cells out around the new gates,
put 3,747 back, and filled the rest of the gaps. It routed the nets on the
new cells' pins again (81 by its own count) with 0 router violations and 0
unrouted nets, and found no slew or capacitance violation, so nothing that
the change touched needed repair. On the router's extraction the paths
through the new gates have +2,248.2 ps of setup at SS and +164.0 ps of hold
at FF, all on ``ring_clk``.

Slack before and after
----------------------

Worst slack in ps from sign-off, with its extraction and 5% OCV. Release
1.0 is the ``qnt`` run of this run, whose figures equal run 012's.

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Corner
     - Release 1.0
     - Release 1.1 (ECO)
   * - func setup
     - SS / TT / FF
     - +17.2 / +132.2 / +172.6
     - +17.2 / +131.9 / +172.0
   * - func hold
     - SS / TT / FF
     - +34.0 / +21.3 / +14.2
     - +34.0 / +21.3 / +14.2
   * - shift setup
     - SS / TT / FF
     - +355.1 / +467.5 / +524.4
     - +354.2 / +466.9 / +524.0
   * - shift hold
     - SS / TT / FF
     - +34.0 / +21.3 / +14.2
     - +34.0 / +21.3 / +14.2

The worst paths are those of release 1.0 (setup at SS from
``u_cost.rate_2[6]`` to ``u_cost.cost_low_3[26]``, hold at FF into a scan
input of ``u_read_ctrl.bf_lambda``). Three figures moved by less than 1 ps:
func setup at TT and FF on the output path from ``u_reset_core.stage2_n``
to ``lvl_valid`` (-0.3 and -0.6 ps), and shift setup on the ring path from
``u_ring.xfer_is_weight`` to ``u_cfg_rx.wt_valid`` (-0.9 ps at SS). No cell
on them moved or changed size, so the differences come from the wires that
the ECO routed.

Other figures of the ECO layout: 72,366 synthesized cells of the patched
RTL (71,575 for release 1.0), 85,742 placed cells (85,701), cell area
13,188.4 um2 (13,185.1), 64.0% utilization, power at SS 141.65 mW with the
SRAMs' estimate of 110.3 mW, static drop 1.63% (10.3 mV) on VSS, 0 DRC
markers, clock latency 195.0 ps and skew 16.4 ps as sign-off reads them,
15 exceptions over 3,444 endpoints, 128.00 cycles a candidate.

Testbench, mutants and coverage
-------------------------------

Release 1.1's testbench has eleven runs, release 1.0's ten and the run
``ranges``. Gate-level runs passed on both netlists from three random
starts and from all ones (22 of 22); ``ranges`` took about 33 s at gate
level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Mutants, all
     - 30 of 30
     - 30 of 30
   * - Mutants, control logic
     - 19 of 20
     - 19 of 20
   * - Line coverage
     - 99.256% (1,201 of 1,210)
     - 99.256% (1,201 of 1,210)
   * - Branch coverage
     - 98.403% (493 of 501)
     - 98.603% (494 of 501)

The control survivor is the same in both releases: the reset of lane 2's
``valid_q``, argued equivalent in the design review (section Surviving
mutant).

The held-data check
-------------------

Both configurations list the fault ``held_data_change``: a copy whose ring
node loads the held configuration in the request state, one ring cycle
after the request rises. Sign-off planted it in a copy of the project and
ran the testbench's own runs, which stopped at the check, so the fault
passed in both:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 22 s
   pass held_data_change: the command exited with 2 and printed 'held data: xfer_config changed in a transfer'

On the clean sources every run of ``make bench`` (10) and ``make
eco-bench`` (11) passed with the check running in the ring node and the
configuration receiver. Sign-off's own testbench runs go without the check,
because its design check fails a testbench that binds inside the design.

Own checks
----------

Every own check passed on both layouts, with the same figures. The
four-state reset check passed on each configuration's synthesized and
routed netlist, and failed on its copy without the reset of ``phase``
(9,724 failed samples), as it must. Every scan chain shifts (16 core chains
and the ring chain of 1,564 flops). Clock insertion of ``clk`` at SS is
218.1 ps and skew 26.7 ps, the SLVT share 5.62%, and ``scan_en`` and
``test_mode`` pass through in 177.8 and 97.3 ps. The floorplan and scan
check of the ECO layout against release 1.0's start passed every item.

Views and their checks
----------------------

The views of the ECO layout passed every check (``make eco-views``).

.. code-block:: text

   boundary: ss compared 1880 arcs, worst difference 3.26 ps, 0 over 10 ps, 0 on one side only, 0 unread
   boundary: tt compared 1880 arcs, worst difference 2.20 ps, 0 over 10 ps, 0 on one side only, 0 unread
   boundary: ff compared 1880 arcs, worst difference 1.46 ps, 0 over 10 ps, 0 on one side only, 0 unread
   views_slack: pass FF hold views +14.17 ps, sign-off +14.17 ps, difference +0.00 ps (limit 1)
   lef_pins: PASS size 266.004 by 166.32 and 475 pins in 695 shapes agree
   lef_pins: the check failed on the moved pin clk, as it must
   abutment: pass drc: the seam adds no marker of the kit's deck
   abutment: skew allowance ring_clk over func FF, shift FF, func SS, shift SS: north copy late by at most 158.1 ps (hold, func FF), south copy late by at most 2210.2 ps (setup, shift SS)
   exceptions: 15 exceptions as written, 3444 endpoints over 2 modes

The worst boundary arc at each corner is the clock-to-output of
``ring_out_valid``, as in run 012. The views' netlist and SPEF reproduce the
ECO sign-off's setup and hold within 0.2 ps at every corner. Two seam
figures moved from run 012: ``ring_clk`` in ``func`` at SS, +344.9 ps of
hold and +3,104.0 ps of setup (+344.8 and +3,107.8), and the setup at FF,
+3,561.2 ps (+3,562.7). The allowances that bound the chip are unchanged.

Against run 012's views of release 1.0, ``qnt.lef`` is identical byte for
byte. The Liberty models give 3.3 um2 more cell area (27,230.7 against
27,227.5 um2 at SS) and state the same insertion delays, with the skew of
``clk`` at SS 25.7 ps (25.6) and of ``ring_clk`` 11.7 ps (11.8). The SDC
keeps every budget and refers the port budgets to other registers' clock
pins. The GDS, netlist and SPEF carry the ECO's cells and wires.

Not run here: ``make report-power-corners`` (its figures stay those of run
012's layout) and CI, which runs on its own.
