Ring output register
====================

The boundary check of run 009 failed only on the ring outputs. At SS the
model's clock-to-output of ``ring_out_data[0]`` read 384.69 ps against
410.45 ps on the routed macro (-25.76 ps), and 6, 5 and 5 arcs were over
the 10 ps limit at SS, TT and FF, all on ``ring_out_data``:

.. code-block:: text

   boundary: ss compared 1880 arcs, worst difference 25.76 ps, 6 over 10 ps, 0 on one side only, 0 unread
   boundary: ss FAIL output_min ring_out_data[0] ring_clk rise fall: macro 410.45, model 384.69, difference -25.76 ps

Those outputs were driven from the ring input register through the packet
and read-select logic, 1.17 ns at SS, so their arcs ran through the AO332
and AO32 cells on whose state-dependent arcs the model writer and the open
timer disagree. Every other output leaves a register at its pin.

Cause and fix
-------------

Commit ecde88a registers ``ring_out_data`` at the north pins, and drives
``ring_out_valid`` from a register ANDed with the registered ring reset, as
every other valid at the pins. A hop takes two ``ring_clk`` cycles, 16
through a column of eight. The testbench's column models got the second
stage, and three directed cases were added (a ring reset with packets in
flight, packets offered to a copy in ring reset, malformed packets). All
ten runs pass; with the reset gate of ``ring_out_valid`` removed,
``ring_reset`` fails. The change was reviewed as the plan was (design
review, section Ring output register).

The review showed that the seam path had changed: it now runs from one
copy's output register straight into the next copy's input register, where
the old one crossed the whole macro (+120.7 ps of hold at FF in run 009).
Commit fa500ab gives the ring inputs a minimum input delay of -60 ps, so
the flow holds them for that much ``ring_clk`` skew between copies.

The first layout of the change came out at -3.6 ps at SS on the router's
extraction after the ECO. The path ran from the QP tracker's ``left_qp`` to
``u_select.rate_cost_2``, with 44.7 ps of launch-to-capture clock skew
under the derates, and the ECO's sizing, which took no SLVT cells, stopped
short (RSZ-0062). Commit 017e591 lets the ECO's last setup pass take SLVT
cells and aims it 10 ps past zero: +10.1 ps at SS and +13.9 ps hold at FF.

Sign-off's electrical check then failed on slew:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 511 s
         fail slew/func/SS: 6 pins over; worst _106957_/B 0.3659 ns (at most 0.32), input5706/Y 0.3648 ns (at most 0.32)

The hold repair for the -60 ps input delay had put weak delay cells
(HB1xp67) on the ring input buffers, and no slew repair ran after it.
Commit 2414e41 runs ``repair_design`` with 20% margins after the ECO's hold
repair (14 slew violations mended) and makes the routed check judge the
slew and capacitance counts.

Figures
-------

Layout of commit 2414e41's flow, built from commit fa500ab's RTL and
constraints, with ``signoff run --only slack,electrical`` and the views of
commit 66722d1 on its sign-off extraction (``make views check-boundary``
with ``VIEWS_SPEF_DIR`` at that run's parasitics).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - This run
   * - Boundary check, worst arc at SS
     - 25.8 ps, 6 arcs over 10 ps
     - 4.1 ps (``coef_ready`` output_max), 0 over
   * - Boundary check, worst arc at TT
     - 17.4 ps, 5 arcs over
     - 2.5 ps (``coef_ready`` output_max), 0 over
   * - Boundary check, worst arc at FF
     - 12.8 ps, 5 arcs over
     - 1.9 ps (``coef_ready`` output_max), 0 over
   * - Setup at SS, func, sign-off
     - +22.3 ps
     - +15.7 ps
   * - Hold at FF, sign-off
     - +12.0 ps
     - +13.7 ps
   * - Slew and capacitance, sign-off
     - pass
     - pass (after 2414e41; 6 pins over before)
   * - Clock ``clk`` at SS, router's extraction
     - (sign-off: 229.3 ps, skew 42.6 ps)
     - 218.6 ps, skew 54.8 ps
   * - Die
     - 265.572 x 166.050 um, 44,098.2 um2
     - 266.058 x 166.320 um, 44,250.8 um2 (goal 44,300)
   * - Ring seam hold at FF, two-copy run
     - +120.7 ps
     - +162.0 ps (layout of 017e591, before the slew repair)

The two-copy figure comes from the two-copy check with the new seam report
on the layout of commit 017e591, before the slew repair changed 20 cells.
The scan shift simulation of this layout, with both resets released,
shifts all 17 chains exactly (ring chain 1,564 flops). The release run
(run 012) repeats every figure on its own layout. Not run here: the whole
sign-off, and the abutment DRC on this layout.
