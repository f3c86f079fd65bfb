Release 1.4 ECO trials and first sign-off
=========================================

Run 022 built release 1.4's metal-only change (``eco/eco_1_4.tcl`` with
the plan ``eco/release_1_4_plan.txt``) on release 1.3's routed layout,
repaired the slew of its long nets, and signed the result off twice with
``signoff/qnt_1_4.toml`` (without ``--record``). It is not a release run.
The start, ``build/eco13/flow/final.def``, is byte-identical to run 020's
(md5 d20e90aa). The goals of ``qnt_1_4.toml`` were committed (16db608)
before the first sign-off run, from the plan's 81 nets and 2,014 um of pin
boxes.

Trials
------

Each trial is one run of the ECO script (8 to 12 s on eight threads),
followed by the open timer on the ECO's own extraction in capture mode.
None moved, added or removed a cell, and each routed with 0 router
violations and 0 unrouted nets.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Trial
     - Change
     - Result
   * - a
     - 36 spare cells: eight flip-flops with their inverters, an eight-gate
       decode and eight read ORs; each address bit from the inverter
       nearest its flip-flop
     - 72 nets touched; 22 slew violations at SS: the sticky bit's QN net
       392 ps (an ``SDFHx1`` QN reaching eight SE pins in four groups), the
       address bits 4 and 5 395 and 332 ps, the packet's live bit 357 ps
       (limit 320)
   * - b
     - six spare ``BUFx4`` drivers: the sticky bit (``spare_g00``), the
       live bit (``spare_g01``), address bits 1, 4, 5 and 7 (``spare_g48``,
       ``g03``, ``g12``, ``g34``, each near its bit's inverter)
     - 81 nets; no violation, but the live bit's weak ``NOR2xp33`` reached
       305 ps with the buffer's input as a new load (256 ps in release 1.3)
   * - c
     - release 1.3's decode of ``ID`` takes the live bit from the new
       buffer, so the ``NOR2xp33`` drives one short net
     - 81 nets, 2,014 um of pin boxes; worst slew of the change 260 ps;
       first whole sign-off
   * - d
     - the two decode NANDs that were ``AOI21`` and ``OAI21`` cells with an
       input left on their group's tie net become ``OAI21`` cells with both
       A inputs joined (``spare_g03_oai``, ``spare_g01_oai``), as the rule
       that no fix takes a constant from a spare tie net asks
     - 82 nets; worst slew of the change 263 ps (the QN net of
       ``u_ring.in_data[35]``); second whole sign-off, the release layout
       (final.def md5 56c8434e)

The proof of the routed netlist (``make eco14-equiv``) ended INCONCLUSIVE
on trial c, with the checker's 600 s budget used up and no relation found
between the registers. The eight spare flip-flops carry their spare names,
so nothing paired them with ``ERROR_ADDR``'s registers. With the proof's
copy of the netlist renaming them to the names that synthesis gives those
registers (``eco/rename_registers.py``, map in ``eco/eco_1_4.mk``), it
ended EQUIVALENT in about a minute. The layout keeps the spare names.

First sign-off (trial c)
------------------------

SIGNOFF FAIL with 27 checks passed. Failed: ``crossings``, ``frozen``,
``goals`` and ``record``.

* ``crossings``: in mode shift, ``u_ring.xfer_is_weight`` reaches the
  enables of ``u_cfg_rx.u_gate_config`` and ``u_gate_weight`` without a
  qualifier. Release 1.3's run of the same check notes that mode shift
  "only shifts scan chains, and was not searched". The ERROR_ADDR
  flip-flops load through SE from the sticky bit, not from ``scan_en``, so
  shift is now searched. ``scan_en`` holds both gates' test enable high in
  shift, so the enable selects nothing there; the crossing is listed for
  mode shift as scheme other with that reason.
* ``frozen``: ``layer/M1``, 72 changes, each a new ``VIA12`` on a pin that
  the change reaches. The vias' M1 enclosures lie on the cells' own pins:
  the mask comparison finds M1's merged geometry unchanged.
* ``goals``: ``cells_added`` 3 and ``cells_removed`` 3. The DEF's
  components, with their masters, places and orientations, are identical
  to release 1.3's. Sign-off counts only cells with a signal net (787 of
  795 new cells in release 1.3's count), and the revision change moves
  three nets between the tie cells of their pairs.
* ``record``: no row yet, as for every change before its release run.

Second sign-off (trial d)
-------------------------

SIGNOFF FAIL with 28 checks passed; failed: ``frozen`` (``layer/M1``, 72
changes), ``goals`` (3 added, 3 removed) and ``record``. ``crossings``
passes 12 of 12. The first two stand in ``signoff/pending`` as rows whose
reason starts with 'tool:', each with the own check that covers it.

.. list-table:: Goals against run 022's second sign-off
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - cells_added
     - 0
     - 3 (tool row)
   * - cells_removed
     - 0
     - 3 (tool row)
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - nets_rerouted
     - at most 157
     - 82, the nets that the plan touches and no neighbour

The allowance of 76 neighbours came from release 1.3's rate (50 for 1,324
um of pin boxes). The router ripped up none, since the change adds no cell
and its wires run between existing routes, so the estimate was far too
high, and the goal stays as set.

.. list-table:: Slack, ps, sign-off extraction, against release 1.3 (run 020)
   :header-rows: 1

   * - Mode and check
     - Release 1.3, SS / TT / FF
     - Run 022, SS / TT / FF
   * - func setup
     - +17.2 / +132.0 / +172.0
     - +17.2 / +131.6 / +171.3
   * - func and shift hold
     - +34.0 / +21.3 / +14.2
     - +34.0 / +21.3 / +14.2
   * - shift setup
     - +354.1 / +466.9 / +524.0
     - +354.0 / +466.8 / +524.0
   * - capture setup
     - +61.1 / +109.9 / +135.4
     - +61.1 / +109.9 / +135.4
   * - capture hold
     - +34.0 / +21.3 / +14.0
     - +34.0 / +21.3 / +14.0

Every worst path is release 1.3's. Two lose margin, both through nets
beside the new wires, since no net outside the plan was routed again:

* func TT and FF, ``u_reset_core.stage2_n`` to ``lvl_valid``: the net of
  ``rebuffer3487`` (the core reset's distribution) gains 0.220 fF at TT
  (11.095 to 11.315 fF), and the path loses 0.4 ps at TT and 0.7 ps at FF.
* shift SS, ``u_ring.xfer_is_weight`` to ``u_cfg_rx.wt_valid``: 0.08 ps.

The paths that the change makes or reroutes have margin of a slow clock.
The ``ERROR_ADDR`` flip-flops have at least +3,498 ps of setup at SS
(``spare_g01_ff0/SI`` from ``u_ring.in_data[35]``) and +29.5 ps of hold at
FF (``spare_g26_ff0/D``, its own QN through the inverter). The read bits
``u_ring.out_data_q[7:0]`` keep at least +2,181 ps of setup at SS. Their D
hold at FF fell from +80.8 ps (``out_data_q[3]``) to +47.8 ps
(``out_data_q[3]`` from ``spare_g01_ff0``), because the new read path from
a spare flip-flop is short; the scan input of ``out_data_q[1]`` moved from
+24.7 to +24.4 ps.

Not checked in this run: the views, the boundary and clock-tree checks and
the other own checks, which the release run makes.
