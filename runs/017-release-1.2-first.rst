Release 1.2, first release run
==============================

Run 017 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit d473510, with an empty build folder (started 18:58, stopped after
2,640 s). It rebuilt release 1.0, signed it off, made both ECOs and signed
release 1.2 off with ``signoff/qnt_1_2.toml``.

.. code-block:: text

   SIGNOFF PASS qnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   FAIL  crossings    8 of 9 items passed, 385 s
         fail unlisted/capture: 2342 crossings with no [[crossing]] entry:
         rst_n (asynchronous) to u_weight.word_valid (clk).
   SIGNOFF FAIL qnt-1.2 (not signed off): 29 passed; failed: crossings;
         not applicable: antenna, rebuilt, levels, record

Every other check of release 1.2 passed: frozen and goals (3 cells added,
0 removed, 0 moved, 0 resized, 6 nets routed again), slack in all three
modes at SS, TT and FF, electrical, sdc, exceptions, constrained, clocks,
gatesim, mutants, coverage, DRC, LVS, power, IR and faults. Because the
sign-off failed, make stopped before release 1.2's own checks and views.

Diagnosis: review finding RR-12-3 put ``rst_n`` on both clocks in the
capture constraints. Sign-off then reads its paths from the ``ring_clk``
budget into ``clk`` registers as crossings, and the capture entry for
``rst_n`` (a reset scheme, written for the one path into the ring's
synchronizer) made the pin asynchronous in ``capture``. A reset scheme
cannot describe a bypass that reaches every register. The development run
of run 015 had passed crossings because ``rst_n`` was then on ``clk``
alone.

Fix (commit 8a5cb23): the capture entry for ``rst_n`` is scheme
``other``, for ``capture`` only, with the budget as its reason; sign-off
prints it as listed and not verified, and the capture mode times every
path from the pin against both clocks. ``signoff run --only crossings``
with the fixed configuration on this run's layout passed 9 of 9. The
release run was then repeated from a clean checkout (run 018). This run's
runs/signoff.csv was not kept.
