Release 1.0
===========

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
9cec535, with an empty build folder. It rebuilt the macro from synthesis to
GDS in 7 minutes, ran the whole sign-off in 47.5 minutes, and then the
project's own checks, the two-copy check, the hand-off views, the boundary
check, the LEF check with its failing case and the exceptions count, 93.4 minutes (5,606 s)
in all. Sign-off gave SIGNOFF PASS with 28 checks passed and wrote
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock, size, structure, design, placement, crossings, equiv, bench, coverage, grid,
         lvs, electrical, parasitics, slack (36 of 36), corners, macros, rtl, routing,
         power, gatesim (20 of 20), drc, mutants, exceptions, constrained (19 of 19),
         clocks (16 of 16), sdc, ir, goals
   N/A   rebuilt, frozen, antenna, levels, faults, record (22 figures written)
   pass ir  drop/VDD 1.3378 % (at most 2), 8.43 mV at clkbuf_6_2__f_clk (19.494, 28.89)
   pass ir  drop/VSS 1.6289 % (at most 2), 10.3 mV at clkbuf_leaf_168_clk (91.26, 161.46)
   pass goals die_area_um2 44242 (at most 44300)
   pass mutants control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   SIGNOFF PASS qnt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow's layout equals the one built from commit 44704ef in another
checkout, DEF for DEF, because every stage runs with a fixed thread count.

What changed since run 009
--------------------------

* The ring output register (run 010), with a -60 ps minimum input delay on
  the ring inputs for the seam, the ECO's last setup pass on SLVT cells,
  and slew repair after the ECO's hold repair.
* The reset bounds end at the registers' data pins (commit 47526fa), which
  took the excepted endpoints from 3,448 to 3,444. The netlist changed
  slightly with them, and the die came out at 266.004 x 166.320 um.
* The four-state reset check runs on both netlists and has a failing case
  (run 011). The scan shift simulation shifts with both resets released.

Where the margins are
---------------------

The worst setup path at SS runs inside the cost unit, from
``u_cost.rate_2[6]`` to ``u_cost.cost_low_3[26]`` (+17.2 ps), where the
rate term enters the low half of the cost sum. The ECO's last setup pass
aims 10 ps past zero on the router's extraction (+9.9 ps there), and
sign-off's extraction reads this layout 7 ps better. At TT and FF the worst
setup is the output ``lvl_valid``, from the core reset register through its
reset gate (+132.2 ps at TT), and the worst register path at TT runs from
the QP tracker's ``left_qp`` into ``u_select.rate_cost_2`` (+184.6 ps), the
path that was short in run 010.

The worst hold path, +14.2 ps at FF in both modes, is a scan connection
between neighbouring flops, from ``g_lane[7].u_lane.product_low_2[11]`` to
the scan input of ``u_read_ctrl.bf_lambda[7][25]``. Such paths have almost
no logic, and the ECO holds them 12 ps past zero on the router's
extraction, which sign-off reads 2 ps better here. The worst functional
output hold is +66.5 ps at FF (``lvl_last``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 012
   * - Setup WNS func SS, TT, FF (ps)
     - +22.3, +149.6, +183.2
     - +17.2, +132.2, +172.6
   * - Setup WNS shift SS, TT, FF (ps)
     - +339.7, +456.1, +516.1
     - +355.1, +467.5, +524.4
   * - Hold WNS func and shift SS, TT, FF (ps)
     - +33.6, +21.7, +12.0
     - +34.0, +21.3, +14.2
   * - TNS, every mode and corner
     - 0
     - 0
   * - Clock ``clk`` insertion and skew at SS (own check)
     - 229.3 ps, 42.6 ps
     - 218.1 ps, 26.7 ps
   * - Die
     - 265.572 x 166.050 um, 44,098.2 um2
     - 266.004 x 166.320 um, 44,241.8 um2 (goal 44,300)
   * - Utilization: floorplan, placed, sign-off
     - 61.78%, 62.31%, 64.3%
     - 61.78%, 62.40%, 64.0%
   * - Cells: synthesized, placed at sign-off
     - 70,575, 86,566
     - 71,575, 85,701
   * - SLVT share
     - 5.5%
     - 5.6%
   * - Workload power at SS, of which SRAMs (estimate)
     - 139.4 mW, 110.3 mW
     - 141.6 mW, 110.3 mW
   * - Static drop VDD, VSS
     - 1.14%, 1.35%
     - 1.34%, 1.63%
   * - Exceptions, excepted endpoints
     - 15, 3,448
     - 15, 3,444
   * - Coverage lines, branches
     - 99.3%, 98.4%
     - 99.3%, 98.4%
   * - Mutants all, control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Boundary check, worst arc SS, TT, FF
     - 25.8, 17.4, 12.8 ps (16 arcs over 10 ps)
     - 3.3, 2.2, 1.5 ps (0 over)
   * - Seam hold at FF, ``ring_clk`` func
     - +120.7 ps
     - +158.1 ps

Own checks on the same layout
-----------------------------

.. code-block:: text

   check: pass insertion 218.1 ps within 380 ps
   check: pass skew 26.7 ps within 60 ps
   check: pass SLVT share 5.62 % within 25 %
   check: pass scan_en to scan_en_out 177.8 ps within 400 ps
   check: pass test_mode to test_mode_out 97.3 ps within 400 ps
   scan_shift: pass scan_in_ring -> scan_out_ring, 1564 flops, 1628 bits compared
   scan_shift: PASS every chain shifts
   check: PASS synthesized netlist
   check: PASS routed netlist
   check: PASS the reset check fails on the copy without the reset of phase
   abutment: pass pin_seam: 68 of 68 pins of B meet their own partner of A
   abutment: pass drc: the seam adds no marker of the kit's deck
   abutment: skew allowance clk over func FF, shift FF, func SS, shift SS: north copy late by at most 2572.8 ps (hold, shift FF), south copy late by at most 1965.4 ps (setup, shift SS), no seam path in func
   abutment: skew allowance ring_clk over func FF, shift FF, func SS, shift SS: north copy late by at most 158.1 ps (hold, func FF), south copy late by at most 2210.2 ps (setup, shift SS)
   boundary: ss compared 1880 arcs, worst difference 3.25 ps, 0 over 10 ps, 0 on one side only, 0 unread
   boundary: tt compared 1880 arcs, worst difference 2.20 ps, 0 over 10 ps, 0 on one side only, 0 unread
   boundary: ff compared 1880 arcs, worst difference 1.46 ps, 0 over 10 ps, 0 on one side only, 0 unread
   boundary: ss worst output_max -3.25 ps at ring_out_valid ring_clk rise rise
   lef_pins: PASS size 266.004 by 166.32 and 475 pins in 695 shapes agree
   lef_pins: pin clk differs: abstract only M4 (0 83.184) (0.6 83.208); layout only M4 (0 83.136) (0.6 83.16)
   lef_pins: the check failed on the moved pin clk, as it must
   exceptions: mode func    12 exceptions,   1742 endpoints
   exceptions: mode shift   11 exceptions,   1702 endpoints
   exceptions: 15 exceptions as written, 3444 endpoints over 2 modes

On the same layout, after the run
---------------------------------

Two measurements were added after commit 9cec535 and run on this run's
layout and sign-off extraction, from the working copy of commits fbfaab5
(power) and 459cd94 (views slack), with ``FLOW_DIR`` and ``VIEWS_DIR``
pointing at the release build:

* ``make report-power-corners``: workload power 143.6 mW at SS, 149.8 mW at
  TT and 161.7 mW at FF, with the SRAMs at 110.6 mW (an estimate) and every
  pin annotated. At SS it reads 1.4% above sign-off's 141.6 mW, mostly in
  combinational power. It took 11 minutes.
* ``make check-views-slack``: the hand-off netlist and SPEF, in the open
  timer with the functional constraints, reproduce sign-off's slack:

.. code-block:: text

   views_slack: pass SS setup views +17.17 ps, sign-off +17.17 ps, difference +0.00 ps (limit 1)
   views_slack: pass SS hold views +34.02 ps, sign-off +34.02 ps, difference +0.00 ps (limit 1)
   views_slack: pass TT setup views +132.33 ps, sign-off +132.23 ps, difference +0.09 ps (limit 1)
   views_slack: pass TT hold views +21.34 ps, sign-off +21.34 ps, difference +0.00 ps (limit 1)
   views_slack: pass FF setup views +172.32 ps, sign-off +172.57 ps, difference -0.25 ps (limit 1)
   views_slack: pass FF hold views +14.17 ps, sign-off +14.17 ps, difference +0.00 ps (limit 1)
   views_slack: PASS 6 figures within 1 ps of sign-off

Not run or not judged
---------------------

* DRC ran on 92 of the die's 459 windows, as sign-off samples them, and
  51,453 markers in 14 stock rules that stock blocks break too are not
  judged. The SRAMs are black boxes in the GDS.
* Power and IR drop rest on the SRAMs' typical Liberty plus the
  specification's 2.0 mW each, and are estimates.
* The abutment DRC runs on strips 3 um each side of the seam, not on the
  whole pair.
* The surviving control mutant (lane 2 ``valid_q`` without reset) stays as
  argued in the design review.
