Release 2.1 development
=======================

Run 027 is the development run of release 2.1, release 2.0 with two faults
at the ports mended. It wrote the RTL change and its tests, measured what
the new tests and the documents needed, laid release 2.1 out with release
2.0's flow until two stages were changed, signed the final layout off
without ``--record``, and ran the project's own checks and the views. It
is not the release run, which is run 028.

The runs read commits 3e43558 (the flow changes), 461c5db (the RTL patch
and tests), 610291a (the build) and 75e97cb (the last testbench change),
in ``build/fast`` and in scratch folders outside the repository.

Faults and their tests
----------------------

Release 2.0's ``qnt_coef_in`` judged a skip beat's ``coef_last`` and
``coef_cand`` as on a block's first beat. Release 2.0's ``qnt_weight``
wrote a word into the bank that the core did not read at the write, and a
core reset returns the core's bank to 0, so after a core reset too short
for the ring domain to see, a word that the ring domain accepted for bank 0
(``BANK`` = 1) landed in bank 1. The patch leaves the two fields out of a
skip's checks and carries the word's bank, the complement of ``BANK``, from
the ring domain as held data (specification, section Release 2.1).

The two new runs were written from the specification against both RTLs,
with release 2.1's testbench and model on release 2.0's RTL (the ID put
back) as the case before the mend:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.0's RTL
     - Release 2.1's RTL
   * - ``skip_fields``
     - fails: ``MISMATCH skip_fields: record: skip with coef_cand 1 gave
       winner 0 qp 32 dqp 0 coded 0 error 1, expected ... error 0``
     - passes (0.6 s)
   * - ``bank_reset``
     - fails at 44 of the 50 points whose reset ends before the request
       rises (``point 0, row start on bank 1 word 0 gave winner 0 qp 32
       dqp 0 coded 0 error 0, expected winner 0 qp 22 dqp -10 coded 1``),
       at none of the 6 others, where the ring domain saw the pulse, and at
       none of the 25 points whose reset begins after the request rose or
       of the 5 resets of 60 cycles
     - passes at every point (2.5 s)

Release 2.0 fails when the reset ends between 13.7 ns before and 0.6 ns
after the request rises: the core then takes the request after its reset,
with its bank at 0. A reset that begins after the request has risen never
failed, because the core has taken the word before it or is reset before
it writes the word. The window given for it when the fault was found, a
reset beginning up to about 4.6 ns after the request, was therefore not
reproduced. The 60-cycle resets passing on release 2.0 back the way round
that the documents give for the older releases.

A first version of the weight unit also guarded a fetch in flight against
a word written into its bank, which can happen only between a short core
reset and the next row start, when the core's bank differs from
``BANK``. A probe in a scratch copy showed that no sequence that the
interface guide allows reaches it: the reset clears the core's record of a
received configuration, ``coef_ready`` waits for the configuration to be
sent again, and the ring domain sends it only after the word's handshake,
so the first fetch came 57 ``clk`` cycles or more after the word (62 at
612.1 ps). A directed test could not make its fault visible, the guard
was left out, and the test's points were dropped (commit 75e97cb).

Sign-off's testbench takes at most 12 runs, and the 12 of release 2.0 fill
it: a sign-off with the two runs added failed ``design`` with "14 runs (at
most 12)". The run ``malformed`` now also plays ``skip_fields``, and
``ring`` plays ``bank_reset``, each after a fresh start, with the new
test's mismatches labelled. With each fault put back into release 2.1's
copy, ``malformed`` and ``ring`` fail on labelled mismatches, as do the
runs of their own.

Measurements for the documents
------------------------------

A probe bound into a scratch copy of release 2.1's RTL counted edges at
612.1 ps, seeds 1 to 3, coded and uncoded winners alike. Release 2.0's RTL
gave the same counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Lanes' read after a word's first and second beat, block alone
     - 10 and 9 cycles, 14 and 13 when the matrix is fetched, every size
       and K
   * - Last beat to the edge that raises ``res_valid``, block alone
     - 32 cycles, 36 with the fetch (the figure of 33 to 38 cycles given
       when the documents' gap was found was not reproduced)
   * - Steady 4x4 runs, K = 1, 2, 3, 4 (cycles a block)
     - 5, 7.5, 14, 17; the first beats of K = 3 come 6 and 22 apart
   * - Steady 8x8 runs, K = 1, 2, 3, 4
     - 8, 16, 24, 32

The specification's third term, K*(K*N + 26)/8, gives 12 for 4x4 blocks of
three candidates and is broken by the 14 measured. (K*N + 26)/floor(8/K)
gives 16 there and 25 for 8x8, and equals the old term for K = 1, 2 and 4.

Layout
------

The first layout of release 2.1, with release 2.0's flow unchanged, missed
in two places, and two variants of the RTL on the way gave the spread that
synthesis adds:

.. list-table:: Layouts, ps at SS on the router's extraction
   :header-rows: 1

   * - RTL
     - Synthesis cells, estimate's miss
     - ``func`` setup after the ECO
     - ``capture`` setup, hold at FF
   * - Release 2.0 (run 026)
     - 70,373, 35 ps
     - +9.1
     - +34.0, +12.1
   * - Release 2.1, release 2.0's flow
     - 72,674, 90 ps
     - +2.9
     - -55.2, -0.7
   * - Release 2.1 with the fetch guard
     - 74,309, 68 ps
     - -1.3, then +3.3 with a second round
     - +15.8, +12.6
   * - Release 2.1, final flow
     - 72,674, 90 ps
     - +2.9, then +9.0 with a second round
     - +48.9, +12.6

Synthesis relaxes the whole clock to its worst path, so a change of a few
cells moved every unit by tens of ps: release 2.1 with the guard had its
worst path from ``in_skip`` to ``u_coef_in.ready_q``, logic that the mend
does not touch, and release 2.1's final RTL has it in a lane's product.

The capture stage miss came from the ``scan_en`` tree. In release 2.1's
placement the repairs had built it as a chain of small inverters, and the
port buffer of the capture stage added 40 ps more:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_coef_in.pending_addr[5]$_DFFE_PP_
     3350.0 3553.7 v input external delay
       67.5 3631.9 v scan_en_port_buffer72043/Y (BUFx4_ASAP7_75t_R)
       84.9 3716.8 ^ rebuffer2/Y (INVx1_ASAP7_75t_L)
      144.1 4005.4 ^ rebuffer5/Y (INVxp33_ASAP7_75t_R)
      ...
           -55.2   slack (VIOLATED)

The stage now repairs ``capture`` setup at SS before hold. Its hold repair
then left FF at -0.7 ps after routing, where it had aimed at +12 ps: the
new wires at the port buffer read 13.5 ps less delay once routed. A hold
margin of 25 ps instead put 1,400 hold buffers on ends that already met,
so the stage repairs hold once more on the fresh extraction when an end
still misses, which gave +12.8 ps. The timing ECO now also repeats its
repair on the last round's extraction, ``eco_rounds`` times; the fast grade
takes two. Release 1.0's ``final.def`` and ``eco.odb`` came out
byte-identical with the changed scripts (md5 a06925ad and dfe97256).

Sign-off
--------

``make fast-signoff`` on the final layout (commit 610291a's build with the
testbench of 75e97cb's parent) ended SIGNOFF FAIL on ``bench``,
``mutants``, ``gatesim`` and ``record``. The three test checks failed in the
run ``ring`` at the dropped points ("fetch point 0 at -15800 ps cannot tell
whether the word was written") and ``record`` has no rows before the
release run. ``signoff run --only design,bench,mutants,coverage,gatesim``
with the testbench of 75e97cb then gave SIGNOFF PARTIAL with those five checks passing: ``design`` with 12
runs, ``bench`` 16 of 16 items, ``coverage`` 99.42% of lines and 98.82% of
branches, ``gatesim`` 24 of 24 items, and ``mutants`` 30 of 30 and 19 of
20 control mutants caught, the survivor the control mutant of every
release (README, Open items). The other 26 checks
passed:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   figures: ... synth_cells=72656 ... power_mw=148.87 period_ns=0.6121
     setup_slack_ns=0.012362 hold_slack_ns=0.01246 ...

.. list-table:: Sign-off of the final layout, ps at SS / TT / FF
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 026)
     - Release 2.1 (run 027)
   * - ``func`` setup
     - +11.5 / +88.0 / +121.7
     - +12.4 / +87.1 / +118.1
   * - Hold in every mode
     - +27.7 / +17.5 / +11.6
     - +28.2 / +18.9 / +12.5
   * - ``shift`` setup
     - +295.8 / +406.2 / +462.1
     - +323.1 / +421.6 / +473.9
   * - ``capture`` setup
     - +66.5 / +112.9 / +137.5
     - +80.2 / +126.9 / +150.7
   * - Port registers about the mean ``clk`` arrival
     - 10.8 / 11.3 / 12.1
     - 8.4 / 9.1 / 10.2
   * - Power at SS, static drop on the worst rail
     - 151.47 mW, 1.70% (VDD)
     - 148.87 mW, 1.51% (9.53 mV, VSS; VDD 1.29%)
   * - Placed cells, SLVT
     - 85,912, 10.50%
     - 87,487, 9.46%
   * - Lines, branches
     - 99.26%, 98.62%
     - 99.42%, 98.82%

Own checks and views
--------------------

``make fast-checks fast-bench-netlist fast-equiv`` and the views passed on
the final layout, each failing case failing as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset, synthesized and routed netlists
     - pass, and the copy without the reset of ``phase`` fails
   * - SLVT share
     - 9.46% (8,278 of 87,487 cells)
   * - Clock tree at SS, router's extraction
     - ``clk`` 215.2 ps, skew 39.9 ps; ``ring_clk`` 166.2 ps, skew 10.4 ps
   * - Pass-through
     - ``scan_en`` 151.5 ps, ``test_mode`` 135.9 ps (limit 250 ps)
   * - Scan shift and capture
     - 17 chains of 17,897 flops shift; capture takes D at all of them in
       31 patterns
   * - Power of the workload at SS, TT, FF
     - 151.0 / 157.4 / 169.2 mW
   * - Spare groups
     - 52 groups of 780 cells, farthest register 29.97 um, widest group
       3.83 um, revision bits read 0x21; reach 76.1% of ``clk`` inputs,
       QP tracker's least margin -93.6 ps
   * - Testbench on the routed netlist
     - ``malformed``, ``error_addr``, ``workload`` and ``ring`` pass with
       ``ID`` 514e5421; on release 2.0's synthesized netlist each fails on
       ``ID`` 514e5420 and the new tests alone
   * - Proof of the routed netlist
     - EQUIVALENT (exit 0)
   * - Boundary arcs, ``func`` and ``capture``, SS / TT / FF
     - 4.64 / 2.52 / 1.87 ps and 1.81 / 1.17 / 0.75 ps, after the fix of
       the check below
   * - Views' slack, abstract, chains
     - 18 figures within 0.00 ps; 475 pins in 695 shapes; 17 chains as
       described
   * - Footprint
     - 475 pins in 695 rectangles as release 1.4's, and the abstract byte
       for byte release 1.4's; the moved-pin copy fails at that pin alone
   * - Two copies abutted
     - 68 pin pairs, every M9 strap, no DRC marker at the seam; seam hold
       at FF +150.1 ps (``func``), +2,576.2 ps (``shift``)

The boundary check first failed at SS and TT: release 2.1's models give
``ring_clk``'s pulse-width and period limits apart for ``func`` and
``capture``, and the check looked them up in its list of arcs that no mode
times by mode. It now lists a limit arc once for every mode (commit
d572d54), and its comparison of run 027's tables passes at every corner.

Release 1.4's open rows
-----------------------

``make eco14-signoff`` at commit ea23f76, in a worktree over the same build
folder, tried release 1.4's three 'tool:' rows again with sign-off 1.6d.
``frozen`` ended OPEN with the same 72 changes of ``layer/M1``
(``_003523_ (VIA12 new at 113.049 107.811)`` and 71 more). The run was
stopped before ``goals`` to free the machine for the release run, so the
two ``goals`` rows were not tried again. A first try had been stopped at
``grid`` when the machine ran out of memory with three sign-offs at once,
which also ended the first start of the release run.

Not run or open
---------------

* No test reaches a word written into the bank of a fetch in flight, and
  the RTL has no guard for it, because the interface guide allows no
  sequence that reaches it; a ring reset followed by weight words without
  ``BANK`` written again, which the guide forbids, does.
* The runs were not tried at other clock ratios than the two of the
  testbench (673.4 and 612.1 ps against 4 ns).
* The skip cases that pass on release 2.0's RTL as well (well-formed skips,
  the origin and row-start errors, random skips whose only unusual field
  is ``coef_cand_last`` or ``coef_comp``) do not tell the releases apart.
