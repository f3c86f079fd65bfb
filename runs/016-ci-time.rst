CI time
=======

Run 016 found where ``make ci`` spent its 43.6 minutes (clean clone of
commit fdb34ea, run 014's CI) and measured it again after the fix.

Where the time went
-------------------

Each testbench run at RTL, as sign-off's bench runs it, in seconds. Release
1.0 has the first ten runs, release 1.1 all eleven.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``workload``
     - 0.46
     - 0.55
   * - ``mixed``
     - 0.85
     - 1.00
   * - ``qp``
     - 1.37
     - 1.14
   * - ``bank``
     - 2.22
     - 2.39
   * - ``ring``
     - 0.89
     - 0.74
   * - ``core_reset``
     - 1.11
     - 1.11
   * - ``ring_reset``
     - 0.73
     - 0.55
   * - ``malformed``
     - 0.41
     - 0.40
   * - ``smallblocks``
     - 0.43
     - 0.45
   * - ``ties``
     - 3.08
     - 3.18
   * - ``ranges``
     - 2.98
     - 3.10

All runs together took 10.7 s for release 1.0 and 18.4 s for release 1.1,
within sign-off's guidance of 40 s, so the runs were not the cause.
Sign-off builds the bench once for each of its bench, mutant and coverage
checks and picks each mutant with a run option, so there is no build per
mutant either. Measured alone at ``-j 6``, the patched copy's mutant check
took 730 s: 480 s compiling the bench, about 10 s for the runs without a
mutant, about 135 s for 52 mutants (1.5 s each on average, each stopping at
its first failing run) and about 60 s proving the survivor. The compile was
the cost: the simulator made the whole test sequence one C++ function of
about 116,000 lines, compiled on one core. CI compiled it six times (bench,
mutants and coverage of two configurations), in two sign-off runs at 7
cores each beside the flow at 8 threads and the proofs, on 15 cores, which
stretched the 730 s to 2,227 s.

The fix
-------

* The testbench runs each test in a process of its own. The largest
  function is then 27,000 lines, and the compile takes 55 to 66 s. Every
  run's log is byte-identical to before, timestamps included.
* CI runs the function checks of the shipping configuration only
  (``signoff/qnt_1_2.toml``, which has release 1.1's design), on 4 cores.
  Release 1.0's function checks run in ``make signoff``, whose whole
  sign-off of release 1.0 includes them.
* The rest of CI runs in parallel groups, each one make: release 1.0's
  layout beside the function checks, then the routed checks, proofs, own
  checks, both ECOs and release 1.2's capture simulation.

Mutants and coverage after the change (``--only bench,mutants,coverage``,
``-j 6``, each configuration alone):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
     - Took
   * - release 1.1's (patched copy)
     - 30 of 30
     - 19 of 20
     - 99.256%
     - 98.603%
     - 354 s
   * - release 1.0's
     - 30 of 30
     - 19 of 20
     - 99.256%
     - 98.403%
     - 330 s

Both equal run 014's. Each mutant's verdict matches the run before; three
are now caught by a different first failing run.

CI after the fix
----------------

``.ci/run`` on a clean clone of commit f86edba, with an empty home and an
empty build folder: **passed in 605 s** (10.1 minutes), with other work on
the machine (the hand-off views' development runs). It ran the function
checks of ``signoff/qnt_1_2.toml`` (mutants 418 s), release 1.0's
synthesis, layout and routed checks, five equivalence proofs (synthesis,
placement, routed release 1.0, release 1.1's ECO, release 1.2's ECO, all
EQUIVALENT), the own checks with the capture simulation and its failing
cases on release 1.0's layout, and release 1.2's ECO with its routed check
and capture simulation.

``.ci/run`` on a clean clone of commit 87ff72c (release 1.2 and its
records), with the machine to itself: **passed in 566 s** (9.4 minutes),
with the same checks, five equivalence proofs EQUIVALENT and both capture
simulations passing.
