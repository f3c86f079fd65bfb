Latency at the ports and the matrix fetch
=========================================

Run 029 measured, in the simulator alone, the cycles from a block's last
beat to its record and which blocks fetch their weight matrix, for the
specification's section Throughput and latency. It changed no RTL, test or
layout. It read commit 85ab000, whose RTL, model and testbench are those of
release 2.1's release run (run 028).

The same run tried release 1.4's three open sign-off rows again (section
Release 1.4's open rows).

``runs/029-latency/measure.sh OUT_DIR`` repeats it from the repository's
root. It copies release 1.0's sources (``rtl``, ``model``, ``tb``) and
release 2.1's patched copy (``make fast-src``) into ``OUT_DIR``, adds the
runs of ``runs/029-latency/qnt_tb_latency.svh`` to each copy's testbench,
binds the probe ``runs/029-latency/qnt_latency_probe.sv`` into the design,
builds both benches, runs ``latency`` and ``latency_steady`` with seed 1,
release 1.0 at 673.4 ps and release 2.1 at 612.1 ps, and reduces each log
with ``runs/029-latency/reduce.py``, which exits non-zero on a log without
``BENCH PASS`` or with a line it cannot parse (seen on a truncated log and
on a log with a cut ``BEGIN`` line). None of these files is part of the
build, of CI or of sign-off.

The probe counts rising edges of ``clk`` and prints, for each edge, the beat
that it takes, the candidate-buffer reads, the read starts, the fetches
(``fetch_new`` of the weight unit) and the edge that raises ``res_valid``.
It also prints the core's release edge, the edge after which the
synchronized reset is low, which is the second rising edge that samples
``rst_n`` high (edge 31 in both benches). Each block is sent after the
previous block's record and stream and 40 idle cycles, plus 0 to 3 more, so
that its last beat falls on both parities.

Both releases give the same counts in every row below.

Isolated blocks
---------------

Luma intra blocks of every size, with 1 to 4 candidates. ``nofetch``
blocks follow two blocks of their own matrix, so both matrix buffers hold
it; ``fetch`` blocks follow two Cb blocks of their size. Parity is that of
the edge taking the last beat, counted from the release edge.

.. list-table:: Last beat to the edge that raises ``res_valid``, cycles
   :header-rows: 1

   * - Size
     - No fetch, even
     - No fetch, odd
     - Fetch, even
     - Fetch, odd
   * - 4x4
     - 32
     - 33
     - 32
     - 33
   * - 8x8
     - 32
     - 33
     - 36
     - 35
   * - 16x16
     - 32
     - 33
     - 36
     - 37
   * - 32x32
     - 32
     - 33
     - 36
     - 37

Every count holds for 1, 2, 3 and 4 candidates (two blocks a cell without a
fetch, one with it), and every record left 23 cycles after the block's last
candidate-buffer read.

Which blocks fetch
------------------

16x16 blocks of one candidate, each set run at both parities:

.. list-table::
   :header-rows: 1

   * - Sequence after two blocks of the measured block's kind
     - Fetched
     - Last beat to ``res_valid``, even / odd
   * - after two Cr blocks: A (luma intra), B (Cb intra), A, A
     - yes, yes, no, yes
     - 36, 36, 32, 36 / 37, 37, 33, 37
   * - after two A blocks: B, one skip transfer, B
     - yes, no
     - 36, 32 / 37, 33
   * - after two A blocks: B, two skip transfers, B
     - yes, yes
     - 36, 36 / 37, 37
   * - after two A blocks: B, B
     - yes, yes
     - 36, 36 / 37, 37

The weight unit keeps one matrix for each of its two matrix buffers, and
``start_ptr`` in the read control gives the buffers to the queued blocks
and skip transfers in turn. A block reuses its buffer's matrix when the
buffer's key, the core's bank with ``coef_size``, ``coef_comp`` and
``coef_list``, equals its own and no ring write has dropped it since
(``held_valid`` and ``reuse`` in ``qnt_weight``). A skip transfer takes a
buffer but no candidate-buffer set (``new_block`` excludes skips in
``qnt_coef_in``), so with one skip between them the two B blocks share a
buffer but not a set, and the second fetches nothing. The rule is stated
in terms of the matrix buffers for that reason. The clause on weight words
written into the bank was read from the RTL and not measured.

Steady runs
-----------

Blocks of one candidate queued at once, cycles a block between first
beats after the first four blocks (the records give the same figures):

.. list-table::
   :header-rows: 1

   * - Matrices
     - 4x4 (fetches of 48)
     - 8x8 (of 48)
     - 16x16 (of 24)
   * - one
     - 4.98 (2)
     - 8.00 (2)
     - 32.00 (2)
   * - two, alternating
     - 4.98 (1)
     - 8.00 (1)
     - 32.00 (1)
   * - two, in pairs
     - 6.00 (47)
     - 10.05 (47)
     - 32.00 (23)
   * - three in turn
     - 6.00 (47)
     - 9.95 (47)
     - 32.00 (23)

A fetch in every block adds 1, 2 and 0 cycles a block here, within the
specification's additions of 6 and 9 cycles, which these runs do not reach.
Runs with more than one candidate and a fetch in every block were not
measured.

The testbench's run ``smallblocks`` (release 2.1's bench, 612.1 ps) fetched
twice in each of its runs with one candidate, ``4x4_alternate`` and
``8x8_alternate`` included, and not at all in the runs of four candidates,
which follow a run of the same matrix. Its alternating runs apply the rate
rule with a fetch added to every block, but their blocks fetch only at the
start; the README lists this.

Run 027's figures
-----------------

Run 027's probe gave 32 cycles without a fetch and 36 with it. Run again
with ``+probe`` and seeds 1 to 3 on the scratch bench that made them, and
with the release edge taken at edge 31 as in this run's benches (that probe
does not print it), every one of its isolated blocks took its last
beat on an even edge, and 4 of its 16 blocks that fetched, the 4x4 blocks,
gave 32. The odd parity, which gives one cycle more without a fetch, was
not in its runs; the 33 to 38 cycles reported when the documents' gap was
found fall within the 32 to 37 of this run but for 38, which no block
gave here.

Release 1.4's open rows
-----------------------

The same session ran ``signoff run signoff/qnt_1_4.toml -j 4 --only
frozen,goals`` with its own ``--out`` on release 1.4's build from commit
ea23f76 (run 027), with sign-off 1.6d, to try the three rows of
``signoff/pending`` again:

.. code-block:: text

   OPEN  frozen       10 of 11 items passed, 190 s
           fail layer/M1: 72 changes: _003523_ (VIA12 new at 113.049 107.811), ...
   ERROR goals        3 of 7 items passed, 0 s
           fail cells_added: 3 (at most 0)
           fail cells_removed: 3 (at most 0)

The counts are those of runs 022 and 025, so the three rows stay open with
their reasons. The two other ``goals`` items that this run reports as errors
(``bench_cycles_per_candidate`` and ``die_area_um2``, not measured) come
from ``--only``, which leaves out the checks that measure those figures;
they were not judged here.
