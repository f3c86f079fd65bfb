Reset pin paths to the ring outputs
===================================

In run 002 the worst paths started at ``ring_rst_n``. Synthesis builds logic
behind an asynchronous input in a glitch-free form, and turned the test-mode
bypass of the reset synchronizer into one OA222 gate computing
``(~test_mode | pin) & (test_mode | stage2_n) & (pin | stage2_n)``. With
``test_mode`` held at 0 by case analysis the output equals ``stage2_n``, but
the redundant last term keeps a timing arc from the pin, so the timer still
traced ``ring_rst_n`` through the reset net to ``ring_out_*``. The sign-off
timer showed the same path on the same DEF (-1191 ps without parasitics).

The bypass is now built from kit cells (INV, two NOR2 and an OR2) inside the
reset synchronizer wrapper, so case analysis on ``test_mode`` cuts the
unused input in each mode (commit e6215ab). A false path from the reset pins
to the outputs was tried beside it and then removed, because with the cell
bypass it matched no path in ``func``.

In ``shift`` mode the bypass passes the pins straight to the reset nets, and
the placed design then failed the 673.4 ps bound on ``ring_rst_n`` by 346 ps
on 108 ring registers. The test procedure holds both resets released while
the chains shift, and with ``scan_en`` at 1 no reset value reaches a flop,
so the shift constraints now hold both pins at 1 by case analysis, with that
reason. Shift-mode setup on the same placement went from -346.3 ps to
+414.2 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Constraints
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - 002
     - as committed
     - -1297
     - -227,151
     - 1,767
   * - 003
     - reset paths cut, same placement script
     - -2.0
     - -3.5
     - 4 (lanes 3, cost 1)
