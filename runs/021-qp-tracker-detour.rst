QP tracker detour trial
=======================

Run 021 routed one detour through a spare ``NAND2xp5`` into the QP
tracker's tightest input, on a copy of release 1.4's routed layout, and
timed it with sign-off's own extraction. It checks the reach report's
estimate for that input (specification, section Spare cells and metal-only
changes). It is not a release run. The register takes the inverse of its
data through the spare, so the copy changes the function and is never
shipped.

The trial is ``make trial-qp`` (``eco/trial_qp_detour.tcl``, 12 s on four
threads) and ``make trial-qp-signoff``, which runs
``signoff run build/trial-qp/trial_qp.toml --only timing --out build/signoff/trial_qp -j 4``
(1,287 s beside other jobs). Both targets are in ``eco/trial_qp.mk``. The
configuration is release 1.4's (``signoff/qnt_1_4.toml``) with the trial's
DEF and its own name, written by ``eco/trial_qp_toml.py``. The timing
checks read the DEF, the synthesized netlist, the design description and
the three SDC files, and no GDS. The start was
``build/eco14/flow/final.odb``, the layout that release 1.4's whole
sign-off in ``build/signoff/qnt_1_4`` read (``final.def`` sha256 d6d5f8f4).

The detour
----------

The input is the D pin of ``u_select.u_tracker.above_qp[6]``, an
``SDFHx4_ASAP7_75t_L``. Its driver is ``_127359_``, an
``AO32x1_ASAP7_75t_L`` placed beside it, and the net has no other load.
Release 1.3's reach report (run 020) gave this input 55.5 ps of slack and
its nearest group, ``spare_g00``, 22.0 um away. Release 1.4 uses cells of
nine groups (``spare_g00``, ``g01``, ``g03``, ``g12``, ``g23``, ``g26``,
``g34``, ``g40`` and ``g48``). The trial takes none of them, and uses the
nearest group that release 1.4 leaves untouched, ``spare_g04``, whose tie
cell stands 23.92 um from the register.

The wiring is the one that ``checks/spares/detour.py`` times. The driver's
net leaves D and goes to the spare's A, the spare's Y drives D over a new
net, and B holds a constant 1. The group's tie net holds 0, and the timer
carries the tie cell's constant through the gate, so a variant with B left
on the tie net gave no timed path to D at all (a copy of the trial script
with that one change, not kept). B therefore takes the output of
``spare_g04_inv0``, whose input stays on the tie net. This stands in for
the model's ``TIEHIx1`` and puts no load on the path, which carries one
``NAND2xp5`` input at the end of a wire and the register's D at the end of
a second, as the model does.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Spare
     - ``spare_g04_nand0``, 24.68 um from the register
   * - Nets with new or lost pins
     - 4: ``_073711_``, ``spare_g04_tie_net``, ``trial_qp_net_detour``,
       ``trial_qp_net_high``
   * - Routed length, driver to spare and spare to D
     - 25.10 um and 24.66 um, mostly on M6 and M7
   * - Wire capacitance at SS (sign-off extraction)
     - 3.20 fF and 2.98 fF, about 0.125 fF per um
   * - Router violations, unrouted nets, cells moved
     - 0, 0, 0

Slack
-----

Setup slack of the input in ``func`` at SS, in ps. The flow figures come
from the trial script's own session, before the change with release 1.4's
``final.spef`` and after it with a fresh extraction. The reach figures are
``checks/spares/detour.py``'s losses for a ``NAND2xp5``, interpolated at
the tie cell's distance as ``checks/spares/reach.py`` does, and set against
the 55.5 ps of run 020 and of the release 1.4 sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slack
     - Slack lost
   * - Release 1.3 sign-off (run 020)
     - +55.5
     -
   * - Release 1.4 sign-off (``build/signoff/qnt_1_4``)
     - +55.51
     -
   * - Reach estimate, ``spare_g00`` at 22.0 um (run 020)
     - -78.5
     - 134.0
   * - Reach estimate, ``spare_g04`` at 23.9 um
     - -86.7
     - 142.2
   * - The same behind an ``AO32x1`` (the real driver's kind)
     - -67.7
     - 123.2
   * - Trial, flow extraction
     - +48.9 before, -36.6 after
     - 85.5
   * - Trial, sign-off
     - -28.73
     - 84.2

The detour costs 84.2 ps at sign-off, where the reach report estimates
142.2 ps for that distance. The input still misses by 28.7 ps, so the
specification's conclusion that the tracker's tightest inputs cannot take a
detour stands, but it misses by 28.7 ps and not by the report's 78.5 ps.
At TT and FF the input keeps +179.3 and +296.6 ps (release 1.4: +235.7 and
+335.1 ps).

.. code-block:: text

   FAIL  slack        53 of 54 items passed, 500 s
           fail setup/func/SS: -0.028734 ns (at least 0), u_read_ctrl.sel_block[19]$_DFF_P_/QN to u_select.u_tracker.above_qp[6]$_DFFE_PP_/D; 1 of 37494 endpoints miss, by 0.02873 ns in all
   SIGNOFF FAIL qnt-1.4-trial-qp (not signed off): 7 passed; failed: slack; not run: lock, design, ...

   Fanout       Cap      Slew     Delay      Time   Description
        1    5.0881    0.0477    0.0287    0.7269 v _127358_/Y (INVx1_ASAP7_75t_L)
        1    3.6528    0.0419    0.0554    0.7823 v _127359_/Y (AO32x1_ASAP7_75t_L)
        1    3.5212    0.0875    0.0590    0.8413 ^ spare_g04_nand0/Y (NAND2xp5_ASAP7_75t_R)
                       0.0875    0.0011    0.8424 ^ u_select.u_tracker.above_qp[6]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_L)
                                -0.0345    0.8137   library setup time
                                           -0.0287   slack (VIOLATED)

The other timing checks pass (electrical, parasitics, corners, constrained,
exceptions, clocks and sdc). The worst hold, 14.0 ps at FF, and the worst
setup in ``shift`` and ``capture`` equal release 1.4's. The spare's output
slew is 87.5 ps against the kit's 320 ps.

Why the estimate is high
------------------------

On the flow's extraction, the path from ``u_read_ctrl.sel_block[22]`` loses
its 85.5 ps in four parts: the ``AO32x1`` grows from 40.0 to 54.6 ps as its
load goes from 0.7 to 3.6 fF, the spare takes 59.7 ps at 3.6 fF, the wire
into D grows from 0.1 to 1.1 ps, and the setup of the ``SDFHx4`` grows from
24.5 to 34.7 ps. The model behind the estimate differs in three ways.

* Wire. The model takes 0.173 fF per um. The router took both wires
  mostly on M6 and M7, which sign-off extracts at about 0.125 fF per um. With
  ``--ff-per-um 0.125``, ``detour.py`` gives 115 ps at 24 um behind an
  ``SDFHx1`` and 98 ps behind an ``AO32x1``.
* Driver. The reach report assumes a register's QN (``SDFHx1``), which
  slows far more under the wire's load than this ``AO32x1``. Between the
  two drivers the model's loss differs by 19 ps at 23.9 um.
* Receiver and flavor. The model's receiving register is an RVT
  ``SDFHx1``, whose setup grows by about 24 ps at 30 um. Here it is an LVT
  ``SDFHx4`` that grows by 10 ps, and the driver is LVT too. The last 14 ps
  between 98 ps and the measured 84.2 ps lie here.

The flow's extraction read this input 6.6 ps below sign-off before the
change and 7.9 ps below it after, and lost 1.3 ps more than sign-off did.

Not checked
-----------

Only one input, one spare kind and one group were tried. The route ran 1.2
and 0.7 um longer than the tie cell's distance, so the trial says nothing
of a group on the far side of an SRAM. The reach report was not run on
release 1.4, whose whole sign-off gives this input the same slack as run
020 to 0.01 ps. Function, equivalence, DRC, LVS, antennas and the frozen
and goal checks were not run on the copy, which is never shipped.
