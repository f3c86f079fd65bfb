Alkanet-QNT design review
=========================

The plan of Alkanet-QNT was reviewed before design work began. The reviewers
had no part in the plan and were given only the requirements and the plan.
Each looked for one kind of failure across the whole design (ordinary
operation, limits, errors and mode changes, and the budgets). They worked
concrete cases through the plan step by step, recomputed its budgets, and
reported only faults that they could show with a failing case. The plan was
then fixed, and the block specification carries every fix. The revised plan
was reviewed a second time, and rows R2-1 to R2-6 are the faults found then.

Severity H is a wrong output, a hang or a missed requirement on legal input.
Severity M is a wrong output under a rarer legal sequence, or a margin that
nothing checked. The covering tests are runs of the top-level testbench
(``workload``, ``mixed``, ``qp``, ``bank``, ``ring``, ``core_reset``,
``ring_reset``, ``malformed``, ``smallblocks``, and ``ties`` for near ties in
the decision), the latency assertion in the RTL, sign-off checks, and the
project's flow scripts.

The state column says "passes" only where a recorded run shows it, and
names that run. "Planned" would mean that the covering step has not run;
since run 009 every covering step has run. Where a fix was changed after the first review,
by a second-review row or by the RTL, the fix column says so.

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 18 8

   * - ID
     - Sev
     - Failing case
     - Fix, or reason for none
     - Covered by
     - State
   * - DR-1
     - H
     - Group size 16 and a 32x32 CU split into four 16x16 blocks, the first
       coding a delta. A tracker that opens groups by block position codes a
       second delta at (16, 0), but the decoder takes the group from the CU.
     - A group opens only at ``coef_qg_first``, and the sideband carries the
       CU's area.
     - ``qp`` (a 32x32 CU split into four 16x16 blocks codes exactly one
       delta)
     - passes (run 007)
   * - DR-2
     - H
     - Four 8x8 CUs in one 16x16 group, the first coded at 4 above the
       prediction and the second uncoded. Writing the predicted QP for the
       uncoded CU puts the next group's prediction 2 below the decoder's.
     - The group QP is the prediction plus the coded delta. Each CU's area is
       written with it when the CU ends, which also sets the previous-group
       QP.
     - ``qp`` (an uncoded CU after a coded one in a 16x16 group)
     - passes (run 007)
   * - DR-3
     - H
     - A CU without residual never reaches the tracker, so a later group is
       predicted from stale neighbours (40 where the decoder has 38).
     - A one-beat skip transfer (``coef_skip``) writes the QP map and the
       previous-group QP.
     - ``qp`` (a skipped group at 35, after which (16, 16) predicts 38)
     - passes (run 007)
   * - DR-4
     - M
     - A one-candidate 4x4 block read two cycles after the previous block
       waits for that block's decision, and its record leaves 29 to 39
       cycles after its last read.
     - Lambda times the delta-QP bits is added in the select stage, the
       decision loop is short, and a block's read ends at least four cycles
       after the previous one. The revised plan's chain of 26 cycles is 23
       in the RTL.
     - ``smallblocks`` (4x4, 8x8 and 16x16 blocks against the rate rule),
       the RTL's 28-cycle assertion in every run
     - passes (run 007)
   * - DR-5
     - M
     - A Cb block at luma QP 40 in 4:2:0 is quantized at 40 instead of the
       decoder's 36, and carrying 36 instead breaks the group-QP rule.
     - ``coef_qp`` always carries the luma QP. The chroma QP comes from the
       ring-written chroma table and offsets.
     - ``mixed``
     - passes (run 007)
   * - DR-6
     - M
     - A one-candidate 32x32 block followed by seven 8x8 blocks sends seven
       records before the next stream, so "the stream that follows" pairs
       them wrongly. Levels ahead of their record cannot meet the 28-cycle
       bound.
     - Records and streams pair in order, uncoded and error records have no
       stream, up to seven coded records lead, and ``lvl_first`` marks a
       stream. The leading record departs from the requirements' wording for
       the reason given.
     - ``smallblocks`` (a 32x32 block, then eight 8x8 blocks, with exactly
       seven coded records leading), pairing check in every run
     - passes (run 007)
   * - DR-7
     - M
     - The coefficient-domain error of a 4x4 block is 64 times its pixel
       error and that of a 32x32 block once, so one lambda weighs rate
       differently by size. A 16-bit reciprocal weight cannot match a
       reference encoder's integer division.
     - Distortion is measured in units of the local step and scaled by
       ``DIST_SCALE`` and a power of two, so it compares across QPs and
       sizes. The weight entry is round(65536 / m). The arithmetic is the
       specification's own.
     - ``mixed`` (non-flat lists at every size, against the reference model)
     - passes (run 007)
   * - DR-8
     - H
     - A core-side register read answers after about 12 ns while the packet
       leaves the copy after 4 ns. A broadcast table load at one write a
       cycle overruns every copy.
     - All registers live in the ring domain, so a packet completes as it
       passes. Configuration crosses by a four-phase handshake, and a write
       that finds it busy is refused with the error bit.
     - ``ring`` (back-to-back reads and broadcasts to one copy, a write into
       a busy crossing, a broadcast table load back to back and paced)
     - passes (run 007)
   * - DR-9
     - H
     - A broadcast bank change while one copy's core is in reset, and then a
       retry, leaves that copy on the other bank from the rest. A toggle
       handshake after a ring reset alone runs a request that was never
       made.
     - Four-phase level handshake. The core acts only on a request it has
       seen low since its reset. Held data has no reset, settings are
       absolute, and the core's reset is readable in ``STATUS``.
     - ``core_reset`` (resets of 2, 6 and 40 cycles at twelve points of the
       handshake, each followed by a checked read)
     - passes (run 007)
   * - DR-10
     - H
     - A bank change acknowledged in four ring cycles, during a 32x32 block
       read over 512 core cycles, lets the next table's words land in the
       bank being read. Two changes before one boundary cancel.
     - Changed by R2-4 and R2-6 from a change at any block boundary. The
       bank is taken at a row-start block, and weight words go only to the
       bank not read. ``STATUS`` shows the bank and the pending change, and
       weight writes are refused while it is pending.
     - ``bank`` (change issued mid-candidate, on the last beat and with the
       input idle, refused weight writes while it is pending, a matrix used
       again after its bank was rewritten)
     - passes (run 007)
   * - DR-11
     - M
     - ``rst_n`` falls just after an edge with ``coef_valid`` high. A ready
       register that resets one edge late takes a beat at the next edge,
       while the logic behind the port is already being reset.
     - Changed by R2-3 from the synchronizer's output. ``coef_ready``,
       ``res_valid`` and ``lvl_valid`` are ANDed with the registered core
       reset, and ``ring_out_valid`` with the registered ring reset.
     - ``core_reset``, ``ring_reset`` (each reset alone in mid-traffic, and
       an access in the first cycle after it ends)
     - passes (run 007)
   * - DR-12
     - H
     - A core reset in mid-traffic clears lambda, codec, group size and bank,
       so the next block is costed with lambda 0 from a bank never written.
     - The configuration lives in the ring domain and is sent again when the
       core leaves reset, and ``coef_ready`` waits for it. The first block
       after a core reset must start a row, and earlier blocks get
       ``res_error``.
     - ``core_reset`` (non-default settings, against the model)
     - passes (run 007)
   * - DR-13
     - M
     - A register behind a clock gate that stays off through the reset gets
       no edge and keeps a stale value.
     - The enable of every clock gate is ORed with its domain's reset.
     - ``core_reset``, four-state reset simulation of the synthesized and
       routed netlists
     - passes for ``core_reset`` (run 007) and the four-state simulation
       of both netlists (runs 011 and 012)
   * - DR-14
     - H
     - In VVC, a prediction of -12 and a winner at 63 give a raw delta of 75,
       which ``res_dqp`` cannot carry. In HEVC a prediction of 51 and a
       candidate at 55 decode as -9. In SystemVerilog -7 % 6 is -1.
     - The delta is wrapped into the codec's range before its bits are
       counted, and candidates outside the codec's QP range are not
       eligible. Tables are indexed by QP + 12 with floor division, and the
       prediction uses an arithmetic shift.
     - ``qp`` (the four corner pairs of each codec, neighbours at -12 and
       -10)
     - passes (run 007)
   * - DR-15
     - M
     - A coefficient of -32768 at QP -12 in a flat 32x32 block gives a raw
       level of -52,428. Clipping the magnitude first gives -32767, and a
       16-bit absolute value of -32768 lowers the rate.
     - The signed level is clipped, magnitudes are unsigned, and every width
       and saturation is stated.
     - ``malformed`` (extreme coefficients at QP -12 and 63)
     - passes (run 007)
   * - DR-16
     - M
     - At FF a scan flop's clock-to-output against the next copy's scan-in
       hold leaves 10 to 25 ps at the seam, less than the skew between
       copies. Leaving shift with the resets released starts the block from
       scan data.
     - Each chain ends in a lockup latch. ``test_mode`` changes only with
       both resets asserted. ``scan_en`` and ``test_mode`` pass through
       within 0.4 ns.
     - scan shift simulation, two-copy abutment timing run, pass-through
       script
     - passes: scan shift (runs 006 and 009, 17 chains), pass-through
       172.7 and 141.5 ps, seam hold at FF in both modes (run 009)
   * - DR-17
     - M
     - "Executes a packet whose hop count reaches zero" has three readings,
       one of which executes in every later copy. A copy in ring reset drops
       the column's traffic without notice.
     - Hop h addresses the h-th copy, which sets the executed bit. Each copy
       has one register stage, and a ring reset is column-wide. Changed in
       the RTL after the freeze: each copy has two register stages (see Ring
       output register).
     - ``ring`` (hops 0, 7, 8 and 15, and a broadcast through a modelled
       column), ``ring_reset``
     - passes (runs 007 and 010)
   * - DR-18
     - M
     - ``coef_last`` on beat 5, a fifth candidate, or sideband that changes
       within a candidate has no defined outcome.
     - The sideband is sampled on a candidate's first beat, candidates end
       by beat count, and the malformed cases set ``res_error``.
     - ``malformed``
     - passes (run 007)
   * - DR-19
     - H
     - Sign-off adds 2.0 mW to each SRAM's own power of about 4.1 mW. At
       6.1 mW an M4 supply stripe fed from one side drops about 6.5 mV, half
       the 12.6 mV budget at SS.
     - The grid is sized for 6.1 mW for each active SRAM. Macro grids reach
       the stripes at several points, and two M9 straps of each net cross
       every SRAM.
     - sign-off IR drop
     - passes (run 009, 1.14% on VDD and 1.35% on VSS, after the M5 straps
       went from 10.8 to 5.4 um)
   * - DR-20
     - M
     - The ceiling of 156,000 cells passes a synthesis far beyond the about
       110,000 cells that one sign-off run holds. Sign-off's latency and skew
       count registers only, not SRAM clock pins.
     - No change to the ceiling, which is deliberate. The sizing parameter is
       set from the first synthesis, and the clock script measures SRAM clock
       pins too.
     - first synthesis cell count, clock script
     - passes (run 001, 71,914 cells; clock script in run 006 counts the 18
       SRAM clock pins)
   * - DR-21
     - H
     - The 18 macros take 36.8% of a 250 x 156 um die, and 78,000
       scan-mapped instances bring utilization to 68 to 73%, against the 62%
       target.
     - The die is sized from the netlist for 62% at the start, which gave
       265.6 x 166.1 um.
     - placed utilization (floorplan check script)
     - passes (61.87% placed in run 002, 62.36% in run 004)
   * - DR-22
     - H
     - A 16x16 product in one stage misses at SS by 41 ps on LVT cells. The
       lane as first drawn needs 16 stages, which puts the record at 30 to 31
       cycles.
     - Every product of 15 bits or more takes two stages, the weight and
       scale product is formed before distribution, and the per-candidate
       scaling sits in the cost unit. The revised plan's 12 lane stages and
       26-cycle chain are 10 stages to the lane sums and 23 cycles in the
       RTL.
     - RTL latency assertion, placed and sign-off setup at SS
     - passes (run 004, +29.5 ps placed at SS; run 007, assertion in every
       run; run 008, sign-off setup +8.5 ps)
   * - DR-23
     - H
     - A trial clock tree from the mid-west pin at SS gave 330 to 409 ps with
       LVT buffers, over the 380 ps cap before routing and derate.
     - SLVT buffers and gates, one gate level and a tuned tree, with SRAM
       clock pins about 30 ps early. Insertion is measured after routing with
       the derate.
     - clock script
     - passes (run 006, 213.6 ps at most, skew 34.0 ps)
   * - DR-24
     - H
     - With about 60 mW of logic, straps at a 30 um pitch for each net drop
       9.8 to 14.6 mV and at 40 um 16.8 to 23.2 mV, against 12.6 mV. The plan
       named no pitch.
     - Straps or stacks of four cuts or more at 20 um or less for each net,
       with the drop judged at SS.
     - sign-off IR drop
     - passes (run 009, pitches of 14.4 um or less, 1.35% at most)
   * - DR-25
     - M
     - The stock tap command skips channels narrower than 14 um, which leaves
       registers at the channel bottoms 25 to 42 um from a tap, against
       sign-off's 30 um.
     - The kit's end caps tap every channel row, and a script adds taps to
       any longer stretch left bare in rows under 14 um.
     - sign-off early tap rule
     - passes (early sign-off on the placed layout of run 004)
   * - DR-26
     - M
     - The SRAMs' 50 ps hold at FF against a flop's 28 ps clock-to-output
       needs about three buffers on each of 1,712 SRAM inputs, about 5,100 in
       the channels.
     - SRAM clock pins are scheduled about 30 ps early, and the remaining
       hold buffers are budgeted in the area.
     - sign-off hold at FF
     - passes (run 008, hold met at every corner)
   * - DR-27
     - M
     - With port registers held within 33.7 ps of the mean clock arrival,
       the east outputs have about 170 ps after clock-to-output, so an SRAM
       or logic straight to a pin fails. Two abutted copies could each spend
       2.38 ns of the 4.0 ns ring period.
     - Every port on ``clk`` is registered next to its pin. The ring's
       outputs were first driven from the ring input register through the
       packet logic within 2.38 ns. Changed in the RTL after the freeze: they
       leave a register at the north pins (see Ring output register).
     - sign-off port budgets, two-copy abutment timing run
     - passes: port budgets (runs 008 and 009, clocks 16 of 16), seam
       timing of two copies (runs 009 and 010)
   * - DR-28
     - M
     - A limit of 128 cycles for each 32x32 candidate has no slack, and four
       lanes would give 256.
     - No change, because the workload has no back-pressure and any bubble
       is a real miss. The limit changes only if the sizing parameter must
       fall to four.
     - ``workload``
     - passes (run 007)
   * - R2-1
     - H
     - Lambda followed each candidate's QP, so a lower QP carried a smaller
       lambda and nearly always won.
     - One committed lambda for each block, written over the ring
       (``LAMBDA``). Distortion keeps its per-candidate step scaling. This
       replaces the first plan's lambda scaled by each candidate's QP.
     - ``mixed``
     - passes (run 007)
   * - R2-2
     - H
     - In VVC the first group of a CTU row is predicted from the QP of the CU
       above it in the row above, which the macro never sees.
     - Sideband ``coef_above_qp`` and ``coef_above_avail``, sampled with
       ``coef_row_first``.
     - ``qp`` (VVC row starts with the above QP at -12 and 63)
     - passes (run 007)
   * - R2-3
     - M
     - The asynchronous assertion of a reset reached the port gates and the
       synchronous registers on paths that no timing run checks.
     - Each reset is synchronized on assertion and release, ports are gated
       only by the registered reset, and the clocks must run during reset.
     - ``core_reset``, ``ring_reset``
     - passes (run 007)
   * - R2-4
     - H
     - A bank change taken at any block boundary could not be aligned with a
       picture boundary, so one picture could mix two scaling-list sets.
     - ``BANK`` is taken at a row start, with the codec, slice QP and chroma
       tables.
     - ``bank``
     - passes (run 007)
   * - R2-5
     - H
     - A QP map at 8x8 granularity keeps one QP for four VVC 4x4 CUs, so
       their neighbour QPs are lost.
     - The map holds the CTU at 4x4 granularity (16 x 16 entries), in place
       of the first plan's 8x8 map.
     - ``qp`` (four VVC 4x4 CUs in one group, after which the next group
       predicts 33)
     - passes (run 007)
   * - R2-6
     - M
     - A weight word written after a ``BANK`` write, but before the core
       changed banks, went into the bank about to become active and
       overwrote the list just loaded.
     - ``WEIGHT_DATA`` writes are refused from a ``BANK`` write until the core
       reports the new bank.
     - ``bank`` (weight writes refused while the change is pending)
     - passes (run 007)

Ring output register
--------------------

The ring output register at the north pins was added after the RTL freeze,
because the boundary check of run 009 found the ``ring_out_data`` arcs of the
models up to 25.8 ps off the routed macro. The change gets the same review as
the plan. One reviewer who had no part in the change was given the
requirements, the changed sections of the specification and the interface
guide, and the ring RTL. It worked each case below through them cycle by
cycle, ran a small simulation of eight chained ring nodes that is not kept in
the repository, and reported only faults that it could show.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Outcome
     - Covered by
   * - Read, write, broadcast write and error packet passing a copy that
       enters, is held in or leaves ring reset
     - no fault. The packet sampled one edge before the entry edge is
       handled and not forwarded, later ones are dropped, and the one
       sampled after the release edge is handled.
     - ``ring_reset`` (packets into a copy in ring reset), ``malformed``
       (executed, errored and broadcast-read packets)
   * - Ring reset alone with packets in flight through a copy
     - no fault. The next copy north sees no valid packet from the entry
       edge on.
     - ``ring_reset`` (ring reset with packets in flight)
   * - Column of eight: latency, back-to-back packets, hops 0 to 15, write
       then read of one register
     - no fault. 16 ``ring_clk`` cycles through the column.
     - ``ring`` (the design at positions 0, 3 and 7 of a modelled column)

The review found three faults, all outside the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 18 8

   * - ID
     - Sev
     - Failing case
     - Fix, or reason for none
     - Covered by
     - State
   * - RR-1
     - M
     - The integration notes still gave one ``ring_clk`` cycle a copy and
       eight through the column. A ring master built from them would look
       for replies after 8 cycles and miss every one.
     - The integration notes give two cycles a copy and 16 through the
       column.
     - ``ring`` (latency of every packet checked against the reference
       model's hop latency)
     - passes (run 010)
   * - RR-2
     - M
     - The ring seam hold of +120.7 ps (run 009) was measured on a path
       from one copy's input register across the macro to its north pin,
       which the change removed. The new seam path runs from one copy's
       output register straight into the next copy's input register, with
       an estimated +15 to +20 ps at FF.
     - The ring inputs are held for data that changes 60 ps before the mean
       ``ring_clk`` arrival (minimum input delay of -60 ps), so the chip may
       spend that skew between neighbouring copies.
     - two-copy abutment timing run, sign-off hold at FF
     - passes (runs 010 and 012)
   * - RR-3
     - M
     - Design review rows DR-17 and DR-27, and the ring chain length in the
       integration notes, still described one register stage.
     - DR-17 and DR-27 name the change, and the integration notes give the
       chain lengths of the new layout.
     - the documents
     - fixed

Release 1.1 range checks
------------------------

Release 1.1 refuses configuration writes whose value lies outside its range
(specification, section Registers). The change gets the same review as the
plan. One reviewer who had no part in it was given the requirements, the
changed sections of the specification and the interface guide, and the
change to the ring RTL with the 1.0 ring node for context. It worked each
case below through them cycle by cycle, ran a small simulation of a column
of eight ring nodes for both releases that is not kept in the repository,
and reported only faults that it could show.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Outcome
     - Covered by
   * - A write out of range while the crossing is busy
     - no fault. Each refusal counts once and sets ``STATUS`` bit 4, and
       the held data, the register and the core keep their values.
     - ``ranges`` (busy lines of the range cases)
   * - A write out of range while the core is in reset, and in the first
       ring cycle after a ring reset and after a core reset
     - worked in part. Refused as specified. Finding RR-11-2 came from it.
     - ``ranges`` (ring reset and core reset lines)
   * - The error packet of a refused write through a column of eight, and a
       broadcast write out of range where the copies differ in ``CODEC``
     - no fault. Copies north of the refusing one pass the packet on
       unchanged, and each copy judges a broadcast on its own registers.
     - ``ranges`` (broadcast lines, design at position 3 of a column)
   * - ``ERRORS`` at 0xFFFF with more refusals, and an ``ERRORS`` write in
       the same stream
     - no fault
     - ``ranges`` (saturation line)
   * - Switching between HEVC and VVC in every order with ``SLICE_QP`` at
       51, 52, 63 and -12, and all 128 ``SLICE_QP`` codes under both codecs
     - no fault. No accepted write leaves the configuration out of range,
       and the core takes codec and QP from one received copy.
     - ``ranges`` (``CODEC`` and ``SLICE_QP`` lines)
   * - A ring reset while a write out of range is in a copy's input or
       output register
     - no fault
     - ``ring_reset``, ``ranges`` (ring reset lines)
   * - Reading of values, unlisted bits, the whole-word ``GROUP`` compare,
       one bad ``CHROMA_OFFSET`` field, every ``CHROMA_TABLE`` code in each
       position, and the reset values against the ranges
     - worked in part, no fault. ``CHROMA_TABLE`` under HEVC was not worked
       against the QP index, whose section was not among those given.
     - ``ranges`` (range lines)

The review found six faults, all in the documents. The RTL refuses exactly
what the documents say. Severity L is a fault in the documents that gives
no wrong output when you follow the interface guide and check each error
bit.

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 18 8

   * - ID
     - Sev
     - Failing case
     - Fix, or reason for none
     - Covered by
     - State
   * - RR-11-1
     - M
     - The interface guide told firmware to tell release 1.1 from 1.0 by
       writing ``SLICE_QP`` with -13 (0x73). On release 1.0, a core reset of
       two ``clk`` cycles between the ``STATUS`` read and the write leaves
       the crossing busy, so 1.0 refuses the write as 1.1 does. Without the
       reset, 1.0 takes the write and sends slice QP -13 to the core.
     - The advice is removed. The guide says that no register tells the
       releases apart, and that firmware which writes only accepted values
       sees the same outcome on both. No version register is added, so the
       ECO keeps its size and ``ID`` stays 0x514E5401.
     - the documents; no test can show a release that the registers do not
       tell
     - fixed
   * - RR-11-2
     - L
     - The guide said that ``STATUS`` bit 3 is set from a core reset until
       the core has taken its configuration again. In the RTL, bit 3 is
       clear during a long core reset once a handshake under way has ended,
       so steps that waited on bit 3 alone write into a refusal.
     - The guide describes bit 3 as the RTL drives it, and every step waits
       on bits 2 and 3 (weight loading on bits 1, 2 and 3). The RTL is
       unchanged.
     - ``ranges``, "core reset held 40 ring cycles". It fails on a copy in
       which bit 3 follows the core reset and on one without the term for a
       core that has no configuration.
     - passes (run 014)
   * - RR-11-3
     - L
     - The specification said that a write with an accepted value is refused
       exactly when ``STATUS`` bit 2 or 3 is set. A write to ``ERRORS`` is
       accepted while bit 3 is set.
     - The sentence names a writable register other than ``ERRORS``.
     - ``ranges``, "ERRORS write into a busy crossing". It fails on a copy
       that refuses the write.
     - passes (run 014)
   * - RR-11-4
     - L
     - In the text that was reviewed, the title line of Configuration and
       weights stood twice above its underline, so the section was lost.
     - The guide in the repository has the title once, and the section
       parses at the top level. The doubled line came from the extract
       given to the review.
     - the documents
     - fixed
   * - RR-11-5
     - L
     - The guide's packet table said that ``executed`` is set by the copy
       that executes a unicast packet. A broadcast write sets it in every
       copy.
     - The table says so.
     - ``ring``, the design's returned packet against the model (design at
       position 0). It fails on a copy whose broadcast write leaves
       ``executed`` clear.
     - passes (run 014)
   * - RR-11-6
     - L
     - The specification said that the ring drops any request in progress
       when the core reports no configuration. In the RTL a request ends by
       its acknowledge, the 16-cycle time-out, or the core reset seen in
       the ring domain.
     - The specification describes the three ends, and the resend after
       them.
     - ``ranges``, "short core reset under a weight request": bit 3 lasts
       18 to 28 ring cycles and the next row start takes the configuration
       sent again. It fails on copies without the time-out, with the resend
       sent as a weight word, or with the request dropped early.
     - passes (run 014)

Surviving mutant
----------------

Sign-off's mutant check in run 009 caught 19 of 20 mutants in the control
logic. The survivor removes the reset of lane 2's ``valid_q``. It changes
no port for any input. Lane 2's valid bits drive only the enables of its
error and rate sums, since its level and sum valids feed only an RTL
assertion, and the cost unit reads the sums only in the cycle in which lane
0's ``sum_valid`` is set. Without the reset, ``valid_q`` only adds sums of
beats taken at or before the last reset edge, and every such sum reaches
stage 9 by ten edges after that reset. A reset clears the read control's
tokens and word counters, so the first beat that any lane takes after it
starts a candidate, and that beat clears both sums at stage 9 before the
cost unit takes them. A probe copy of the RTL with a shadow lane without
the reset, which is not kept in the repository, compared the sums at every
cost take of ``core_reset``, also with resets of one cycle, and found no
difference.

Release 1.2 capture mode
------------------------

Release 1.2 times the scan capture cycle as a third mode (specification,
sections Scan test, Port budgets and Timing exceptions). The change gets the
same review as the plan. A reviewer who had no part in it was given the
requirements and the changed sections of the specification and the
integration notes, with the capture constraints, and worked the six cases
below through them with the cycle times of the procedure. The first
reviewer's run ended before it had written its whole table; the two
findings that it had written are RR-12-1 and RR-12-7 below. A second
reviewer, also new to the design, got the same files and wrote the table
below. Both read the sections before the fixes that follow from them.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Case
     - Outcome
     - Covered by
   * - ``scan_en`` falling at the northmost copy of eight
     - RR-12-1 and RR-12-2: the budget was stated against ``clk`` alone,
       and the column's clock skew was in no budget.
     - sign-off's ``capture`` mode, setup and hold at every scan mux and
       clock gate test enable, SS, TT and FF
   * - A capture across the ring-to-core crossing with both clocks pulsed
     - no fault. A ``ring_clk`` register launches at the last load edge
       and ``clk`` takes it 5 ns later, with ``ring_clk`` idle until 10 ns;
       core to ring is launched at 5 ns and taken at 10 ns. The same-edge
       hold that the multicycle moves has ``scan_en`` at 1 at the receiver.
     - sign-off's ``capture`` mode; the capture simulation, which stops if
       a clock pulses in the other's capture cycle
   * - A reset pulsed in capture
     - RR-12-3 and RR-12-4
     - the capture simulation (14 of 29 patterns with a reset low);
       sign-off's ``capture`` mode
   * - A clock gate whose enable flop was loaded by the chain
     - no fault beyond RR-12-1 and RR-12-4. The latch is closed or the
       clock low whenever ``scan_en`` or a reset changes, so no glitch.
     - the capture simulation (45 of 45 gates opened, and every gated flop
       behind a closed gate in some pattern); gating checks in ``capture``
   * - A lockup latch at a chain tail in capture
     - correct, with RR-12-5 and RR-12-6 on the seam and the strobe
     - the capture simulation; the two-copy timing run in ``shift``
   * - ``test_mode`` changing
     - RR-12-7 and RR-12-8
     - the documents; the pass-through check

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 18 8

   * - ID
     - Sev
     - Failing case
     - Fix, or reason for none
     - Covered by
     - State
   * - RR-12-1
     - H
     - ``scan_en`` was budgeted against ``clk`` alone, but ``ring_clk``
       registers take it too, and the chip does not balance the clocks, so
       its hold at the ring's last load edge and its rise after the ring's
       capture edge depended on an unbounded skew.
     - ``scan_en`` carries its budget against each clock
       (``-add_delay`` on ``ring_clk``). The second ECO's hold cell in
       front of the scan enable on the port's net grew from ``HB2xp67`` to
       ``HB4xp67`` with it.
     - sign-off, ``capture`` (run 018)
     - fixed
   * - RR-12-2
     - M
     - The 3.35 ns sums delays from the southmost copy's clock, but each
       copy is judged against its own; no clock skew between copies was
       budgeted.
     - The 1.6 ns of the chip includes each clock's skew between the
       southmost and northmost copies (specification, section Port
       budgets; integration notes, section Scan and test).
     - the documents
     - fixed
   * - RR-12-3
     - H
     - ``rst_n`` changes with ``scan_en`` after the ``ring_clk`` capture
       edge, and the ring's synchronizer of the core reset takes it on
       ``ring_clk``, whose hold was checked only against ``clk``.
     - ``rst_n`` carries its budget against both clocks.
     - sign-off, ``capture`` (run 018)
     - fixed
   * - RR-12-4
     - M
     - The specification said every register takes its reset value in
       capture; registers behind a clock gate that the reset closes get no
       pulse and keep their loaded bits, as they do in operation.
     - The specification says so.
     - the capture simulation, whose reset patterns expect the loaded bit
       behind a closed gate
     - fixed
   * - RR-12-5
     - M
     - The scan seam adds the lockup latch's half period and two 1.6 ns
       port budgets, up to 6.8 ns against 5 ns.
     - The port budgets of the scan ports are the chip's at the column's
       ends only; each seam is a path from a lockup latch to the next
       copy's first flop, which the two-copy timing run times in
       ``shift``, and its first unload edge is a shift edge.
     - the two-copy check (``make check-abutment``)
     - answered
   * - RR-12-6
     - M
     - No strobe point was given for ``scan_out*``.
     - The integration notes give the window: 5.0 to 7.5 ns after the edge
       that shifted the bit, plus the chip's minimum delay.
     - the documents
     - fixed
   * - RR-12-7
     - H
     - The return to operation never set ``scan_en`` to 0, so the
       registers took their scan inputs and no reset reached them, and no
       edge count was given around the ``test_mode`` change.
     - ``scan_en`` goes to 0 first; both resets asserted for three cycles
       of each clock, ``test_mode`` to 0, 20 ns, three more cycles, then
       release.
     - the documents
     - fixed
   * - RR-12-8
     - M
     - ``test_mode`` is constant in every mode, so its paths are untimed,
       and a one-period wait covered neither the chip's delivery nor the
       reset selects.
     - The wait is 20 ns, with the clocks at the shift rate or stopped;
       ``test_mode`` changes only with both resets asserted and ``scan_en``
       at 0. ``test_mode_out`` is measured by the pass-through check.
     - the pass-through check; the documents
     - fixed
   * - RR-12-9
     - M
     - SRAM pin timing rests on one typical view; the SRAMs are 1,536
       unknown output bits a copy; the SRAMs and their shadow logic have
       no test; shift power is unmeasured.
     - The documents say all four. Gating the SRAM enables with
       ``scan_en`` or adding a bypass is a design change that this
       release, an ECO that keeps release 1.1's function, does not make.
     - the documents
     - open
   * - RR-12-10
     - M
     - The ring chain has 1,564 flops against at most 1,021 in a core
       chain, so every pattern shifts 53% longer.
     - A second ring chain needs a new pin pair, which an ECO that keeps
       the pins cannot add.
     - none
     - open
   * - RR-12-11
     - M
     - The hand-off has no chain order file, no test procedure file and no
       list of unknown sources.
     - The hand-off gains the capture constraints; the procedure and the
       unknown sources are in the integration notes. Release 1.3's views
       add the chain description ``qnt_scan_chains.json`` (order,
       inversions, lockup latches, ``scan_en`` and ``test_mode`` in each
       mode).
     - the chain check of release 1.3 (``make check-scan-chains`` and its
       failing case, run 020)
     - fixed in release 1.3
   * - RR-12-12
     - L
     - The capture constraints' header said "no exception" above two
       multicycles, and named the core reset's synchronizer output among
       the crossings that matches no path.
     - Both corrected.
     - sign-off's exceptions check (3 capture exceptions, 851 endpoints)
     - fixed
   * - RR-12-13
     - L
     - "In reset from the second rising edge" left open when the
       registers, whose resets are synchronous, hold their reset values.
     - The specification gives the third edge.
     - the documents
     - fixed
   * - RR-12-14
     - L
     - Capture at 5 ns screens no delay faults of the 0.6734 ns paths.
     - The specification and the integration notes say the patterns
       screen stuck-at faults only.
     - the documents
     - fixed

Release 1.3 revision field and spare cells
------------------------------------------

Release 1.3 adds a revision field to ``ID`` and groups of spare cells for
later metal-only fixes (specification, sections Revision field, Release 1.3
ECO and Spare cells and metal-only changes). The change gets the same
review as the plan. One reviewer who had no part in it was given the
requirements and the changed sections of the specification, the interface
guide and the integration notes, and nothing else. It ran no tools and
left aside the figures that the release run was still to fill in. It
worked seven cases through the sections step by step:

#. a new register beside the one-cycle QP loop;
#. a revision bit changed by a release 1.4;
#. a tie cell shared by two groups;
#. spare flip-flops and the scan chains;
#. ``capture`` and ``shift`` with the spares in the layout;
#. the four-state reset check and equivalence after a metal-only change;
#. the leakage and IR drop of the spares.

The figures that it recomputed, the revision bits, the ECO's cell, net and
pin counts, the area that one group reaches and the slack that a detour
loses, agreed with the sections. It reported only faults that it could
show, each with its failing case, and it read the sections before the
fixes that follow from them.

Here severity H is a fix or a test that the documents would let fail, M a
rule that is incomplete or that nothing checks, and L a figure or sentence
that is wrong or unclear.

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 18 8

   * - ID
     - Sev
     - Failing case
     - Fix, or reason for none
     - Covered by
     - State
   * - RR-13-1
     - H
     - A new register beside the QP loop was not shown to fit. A register
       as wide as a QP needs the flip-flops of four groups, the groups in
       reach of the tracker were not counted, and a register inside the
       one-cycle loop or on the result path was not ruled on.
     - The specification (section Fixes near the QP tracker) gives the
       groups and spare flip-flops within reach of the tracker and its
       least margin, rules out a register inside the loop as a metal-only
       fix, and points a stage on the result path at the cycles that the
       record's bound leaves.
     - the reach report (``make report-spare-reach``, run 019); the
       detour trial (``make trial-qp``, run 021)
     - open: in run 021 a detour into the tracker's tightest input lost
       84.2 ps against the estimate's 142.2 ps and left -28.7 ps. The
       first metal-only change itself is release 1.4, which makes no fix
       near the tracker.
   * - RR-13-2
     - H
     - D_MAX was derived from the median slack, so for a quarter or more of
       the registers the typical fix through the nearest group misses
       timing, and by its own definition D_MAX would be about 42 um for
       the typical fix and 28 um behind the weakest driver.
     - D_MAX is a chosen placement bound between the two. The reach report
       gives the share of register inputs that the nearest group serves
       within their own slack, by unit, and the specification says that
       the others cannot take such a fix in metal alone.
     - the reach report (run 019)
     - answered
   * - RR-13-3
     - H
     - The ECO changes the D cone of ``u_ring.out_data_q[7:0]``, so release
       1.2's patterns expect 0x01 where a captured read of ``ID`` gives
       0x13, but the integration notes said that the test procedure was
       release 1.2's.
     - The integration notes say that chains and procedure are unchanged
       and that the patterns must be generated again from release 1.3's
       netlist. The project ships no patterns, so no replay of release
       1.2's patterns and no coverage report exist.
     - the scan capture simulation of release 1.3's routed netlist
       (``make eco13-scan-capture``, run 020: 17,887 flops, 0 wrong)
     - fixed
   * - RR-13-4
     - M
     - The spare check's tests were not given. Two tie nets joined by a
       fix pass LVS and equivalence, and cutting one pin's tie wire can cut
       off other pins of the same group.
     - The specification (section Checking the groups) lists the check's
       tests. The rest of a tie net must stay connected, which LVS shows,
       and a fix never takes a constant from a spare tie net.
     - ``make check-spares`` and ``make check-spares-fault``, which removes
       a whole group and, from release 1.4, joins the tie nets of two
       groups
     - passes (run 019). The copy with two tie nets joined is tried from
       release 1.4 and fails at those two groups alone (run 022).
   * - RR-13-5
     - M
     - The spare list has no used or free state, so after a fix it shows
       used spares as free, and the reach rule still passes on a group
       whose spares are all used.
     - A release that uses spares writes the list again from its layout,
       and the integration notes tell you to read a spare's state from
       ``qnt.v``. No used or free field is added.
     - the spare check's comparison of the list with the layout, and from
       release 1.4 with the change's plan
     - open: from release 1.4 the list marks each spare used or free, with
       the function of each used one, but the distance rule still counts
       groups whose spares are used
   * - RR-13-6
     - M
     - One ``TIELOx1`` drives 32 pins, with no comparison against sign-off's
       fanout and capacitance limits, and a repair step could split or
       merge the tie nets.
     - The tie nets pass sign-off's electrical checks, the ECO runs no
       repair on them, and a later change must not buffer or split one.
     - sign-off's fanout, capacitance and slew checks; the spare check's
       one driver for each tie net
     - passes (run 019)
   * - RR-13-7
     - M
     - A spliced inverting flip-flop was said to flip the bits after it
       only. It also flips the unload of the cells before it, and in the
       abutted column the chains of all eight copies change.
     - The specification gives both effects. Each copy's chain grows by
       one, and the integration notes give the rule by which the
       description's polarities carry through the column.
     - the scan chain check and the scan shift simulation of a change that
       splices
     - fixed in the documents; no splice has been made
   * - RR-13-8
     - M
     - A splice between flip-flops of different clock branches needs a
       lockup latch, which a group lacks, and shift hold and the chain
       checks after a splice were not covered.
     - A splice is made only between flip-flops on the spare's own leaf
       clock net. Shift hold at FF is timed again, and the description and
       the chain check, which fails on a spare flip-flop on a chain, change
       with the splice.
     - sign-off's hold in ``shift`` at FF and the scan chain check of the
       change
     - fixed in the documents; no splice has been made
   * - RR-13-9
     - M
     - A used spare flip-flop left off the chains is an unknown in capture,
       and the documents called every spare untested by scan, which is
       wrong for a spare gate that a fix uses.
     - Pattern generation treats an off-chain spare flip-flop's captured
       value as unknown. A used spare gate is tested through the chains,
       and an unused spare's faults count as unused, not untestable.
     - the documents
     - fixed
   * - RR-13-10
     - M
     - Nothing said how sign-off's endpoint and clock checks treat 102
       unclocked spare flip-flops with constant inputs, although CI fails
       on any unconstrained endpoint.
     - The specification says that a spare flip-flop is no timing endpoint
       and that sign-off passes its constrained and clocks checks with
       them. No check compares the unclocked registers with the spare
       list.
     - sign-off in ``func``, ``shift`` and ``capture``
     - passes (run 019)
   * - RR-13-11
     - M
     - The extracts disagreed on what the ECO's netlist is proved against,
       and a used spare flip-flop keeps the spare's name, so matching by
       name to the RTL's new register fails.
     - The specification states both proofs, against the synthesis of the
       patched copy and against the patched RTL. A fix that uses a spare
       flip-flop gives a map from the new register to the spare's name.
     - sign-off's equivalence and ``make eco13-equiv``
     - passes (runs 019 and 020), the project's proof on release 1.3's
       netlist in CI on commit 40dfe75; the map is untried
   * - RR-13-12
     - M
     - The four-state reset simulation was not among the checks of a
       metal-only change, and no rule said when a used spare flip-flop
       needs a reset term, which works only while its clock runs.
     - The integration notes list the four-state simulation of the routed
       netlist. A used spare flip-flop takes a reset gate on D unless its
       output provably reaches no control output, and it must not sit
       behind a clock gate that the reset closes.
     - the four-state reset simulation of release 1.3's routed netlist
       (``make eco13-checks``, run 020: passes, its failing case fails)
     - fixed
   * - RR-13-13
     - M
     - The clock connection of a used spare flip-flop had no layer, length
       or check, the frozen exception had no key, and one hold cell in a
       group may not cover hold repair.
     - The specification gives the leaf net within D_MAX, the clock
       layers, the clock-tree, model and boundary checks to run again, a
       frozen table with ``except`` and ``reason``, and the hold cells of
       other groups.
     - sign-off's frozen and clock checks, the clock-tree check and the
       boundary check of the change
     - open: no change has clocked a spare flip-flop
   * - RR-13-14
     - M
     - The integration notes and the specification gave different grid
       layers, the frozen base layers held M1 only, and it was unclear
       whether V1 was held.
     - The integration notes refer to the specification for the grid. The
       base layers are M1, M8 and M9, and V1 is not one of them. The
       specification says that the grid's rails on M2, its lower straps and
       its via stacks are not held by the frozen check.
     - sign-off's frozen check, LVS and grid and drop checks of a
       metal-only change
     - open: the base layers have not been checked on a change
   * - RR-13-15
     - M
     - Reach is measured between cell origins and ignores the SRAMs and
       pair channels, and a group square of 10 um allowed a spare 20 um
       from its tie cell.
     - The check holds a group to a square of 5 um. The specification
       lists the distance's blindness to the SRAMs as a weakness.
     - the spare check (widest group 4.32 um)
     - passes (run 019) for the square; the distance stays as it is
   * - RR-13-16
     - M
     - Firmware that compares the whole of ``ID`` with 0x514E5401 rejects
       release 1.3.
     - The interface guide tells you to compare bits 31:8 only and to
       update such firmware.
     - the testbench's reads of ``ID`` on release 1.3's routed netlist
     - fixed
   * - RR-13-17
     - M
     - Nothing shows the revision value, and equivalence cannot, because
       RTL and netlist take it from the same patch.
     - The spare check reads the field from the tie wiring, and the
       testbench on the routed netlist reads ``ID``, each against an
       expected value of its own, written apart from the RTL. The next
       release counts the revision nets that it moves.
     - ``make check-spares``; ``make eco13-bench-netlist``, whose fault
       case on release 1.2's netlist fails on the ``ID`` reads alone
     - passes (run 019)
   * - RR-13-18
     - L
     - The 64.0% utilization could not be reproduced from the cell, SRAM
       and core areas.
     - The specification gives sign-off's formula, in which the taps count
       and the cell area does not hold them.
     - the documents
     - fixed
   * - RR-13-19
     - L
     - Leakage at FF, the state assumed for the spare flip-flops, the IR
       drop and the fill taken out were not given.
     - The specification averages both states of a spare flip-flop, says
       that leakage at FF was not computed, gives sign-off's static drop of
       release 1.3, and says that the layout has no decap cells to take
       out.
     - the spare check's leakage and sign-off's static drop (run 019)
     - open for the leakage at FF
   * - RR-13-20
     - L
     - "The ECO also keeps the SRAMs and clock gates within reach"
       contradicted the rule, which does not count clock gates, and gave
       no figure.
     - The sentence gives the spare check's largest distances of the clock
       gates and SRAMs, which it reports but does not hold.
     - the spare check (run 019)
     - fixed
   * - RR-13-21
     - L
     - "Ten gates" left out the buffer and hold cell, and release 1.1's 41
       gates need more than four groups.
     - Twelve gates, and several groups.
     - the documents
     - fixed
   * - RR-13-22
     - L
     - The BCD minor number has no code for a tenth minor release.
     - Release 2.0 (0x20) follows release 1.9.
     - the documents
     - fixed
   * - RR-13-23
     - L
     - The targets gave 795 and 787 cells added without saying which the
       configuration holds, and no release 1.2 patch was mentioned.
     - The configuration holds 787, sign-off's count of the cells with a
       signal net, and release 1.2 has no RTL patch.
     - sign-off's frozen goals of release 1.3
     - fixed
   * - RR-13-24
     - L
     - The hand-off lists the functional and capture constraints, but none
       of ``shift``, which sign-off times.
     - The integration notes say that the hand-off has no ``shift`` file
       and how that mode follows from the other two.
     - the documents
     - fixed

The cases stand as follows after the fixes.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Case
     - Verdict after the fixes
     - Covered by
   * - A new register beside the QP loop
     - Worked out in part. The specification gives the groups within reach
       of the tracker, rules out a register inside the loop as a metal-only
       fix, and sets the clock, reset, hold, scan and proof rules for a
       used spare flip-flop. Whether a one-bit register beside the tracker
       routes and meets timing is not shown, because no trial change has
       been made.
     - the reach report; none for a routed fix
   * - A revision bit changed by release 1.4
     - Correct. Bits 2:0 move as three net stubs, which the plan of that
       release counts, and ``ID`` reads 0x514E5414. Two checks hold the
       value against expected values of their own, and firmware compares
       bits 31:8 only.
     - ``make check-spares``, which fails on release 1.3 when told 0x14;
       ``make eco13-bench-netlist``
   * - A tie cell shared by two groups
     - The rule is stated and the spare check tests it, one driver for each
       tie net and no load outside its group. A copy with two tie nets
       joined has not been tried, and the check must learn which spares a
       fix used before it can judge the first metal-only change.
     - ``make check-spares`` and ``make check-spares-fault``
   * - Spare flip-flops and the scan chains
     - Correct after RR-13-7 to RR-13-9. An off-chain spare is an unknown in
       capture, and a splice is made only on the spare's own leaf net,
       changes the polarity on both sides of it, and changes the
       description and the chain check with it. No splice has been made.
     - the documents; the scan chain check
   * - ``capture`` and ``shift`` with spares in the layout
     - Correct. No spare flip-flop is clocked or on a chain, and sign-off
       passes its endpoint and clock checks with them. Release 1.2's
       patterns are replaced by patterns generated from release 1.3's
       netlist.
     - sign-off (run 019); the scan capture simulation of release 1.3
   * - The four-state check and equivalence
     - Correct for release 1.3, whose unused spare flip-flops drive nothing
       and leave the proofs passing, and its four-state simulation passes
       (run 020). After a metal-only change the four-state simulation
       runs on the routed netlist, a used spare flip-flop takes a reset gate
       unless its output reaches no control output, and the proof takes a
       map for the spare's name.
     - sign-off's equivalence (runs 019 and 020), ``make eco13-equiv`` (CI
       on commit 40dfe75) and the four-state simulation (run 020)
   * - Leakage and IR drop of the spares
     - Negligible. The groups leak under a microwatt at SS, with both
       states of each spare flip-flop averaged, and sign-off's static drop
       is release 1.2's. The fill taken out was filler cells only, and
       leakage at FF was not computed.
     - the spare check (run 019); sign-off's static drop

Release 1.4 ERROR_ADDR from spare cells
---------------------------------------

Release 1.4 adds the read-only register ``ERROR_ADDR``, which keeps the
address of a copy's first refused write, and writes 0x14 into the revision
field. It is built from release 1.3's spare cells by a change of metal
alone (specification, sections Registers, Spare cells and metal-only
changes and Release 1.4 ECO, and the interface guide, section Address of
the first refusal). The change gets the same review as the plan. One
reviewer who had no part in it was given the requirements and the changed
sections of the specification and the interface guide, and nothing else.
It ran no tools and left aside the figures that were still to come. It
worked eight cases through the sections step by step:

#. a first refusal and a clear in adjacent packets;
#. a ring reset with a refused write in the packet before it;
#. the unknown state of the spare flip-flops at power-up and at a read;
#. the clock hookup, its skew and hold against the ring's registers;
#. shift and capture with the new non-scan cells;
#. masks that change;
#. the proof's register map;
#. the three revision nets.

The figures that it recomputed agreed with the sections: the 42 cells in 9
groups, the 82 nets and 76 neighbours, D_MAX and the bits' groups, the
revision bits (0x13 XOR 0x14 = 0x07, three nets), the losses of 0.4 and
0.7 ps, the tracker's figures, the 1,536 SRAM bits and the 20 ns budget of
``test_mode``. It found the read select to be exactly a unicast read of
0x03 while the sticky bit is 1. A refusal and a clear record correctly in
either order and cannot meet on one edge, and hold is positive on the new
SE, SI and read paths. It reported only faults that it could show, each with its
failing case, and it read the sections before the fixes that follow from
them.

Here severity H is a requirement, a fix or a test that the documents would
let fail, M a rule that is incomplete or that nothing checks, and L a
figure or sentence that is wrong or unclear.

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 18 8

   * - ID
     - Sev
     - Failing case
     - Fix, or reason for none
     - Covered by
     - State
   * - RR-14-1
     - H
     - The eight flip-flops of ``ERROR_ADDR`` are on no chain, so full
       scan (requirements, Modes) no longer holds for them. Faults seen
       only through them cannot be tested by scan: the flip-flops, their
       eight ``INVx1``, the four ``BUFx4`` that drive only SI nets and the
       register-bit inputs of the eight read gates. The specification said
       that a spare gate that a fix uses is tested like any other gate.
     - The specification (sections Scan test and Spare flip-flops, and
       Release 1.4 ECO, section Scan) names these cells and pins as
       untestable by scan, and says that release 1.4 is not full scan for
       the eight flip-flops. They cannot be spliced, because their scan
       multiplexer is their load multiplexer. No fault count was made,
       because the project has no pattern generator.
     - ``make check-scan-chains``, which fails if the description's
       non-scan cells differ from the plan's flip-flops
     - open: full scan is not met for eight flip-flops
   * - RR-14-2
     - H
     - The tests would pass a load enable that comes one cycle late.
     - A fourth hand mutant takes the load enable from a copy of the
       sticky bit delayed by one ring cycle. The run ``error_addr`` sends
       a clear, a refusal and reads in consecutive ring cycles, and
       catches it.
     - ``make eco14-bench-mutants`` (run 022: 4 of 4 caught)
     - fixed
   * - RR-14-3
     - M
     - Requests that meet left out a refused write followed by an
       ``ERRORS`` write in the next cycle, and an ``ERRORS`` write followed
       by a read of ``ERROR_ADDR`` in the next cycle.
     - The interface guide has a row for each. ``STATUS`` bit 4,
       ``ERRORS`` and a read of 0x03 all give 0.
     - the testbench run ``error_addr``, which sends them back to back
       (``make eco14-bench``, run 022)
     - fixed
   * - RR-14-4
     - M
     - The reset rule's exception, an output that provably reaches no
       control output, does not fit ``ERROR_ADDR``, which reaches
       ``ring_out_data``. That the sticky bit masks it was not checked, and
       after power-up without a ring reset the sticky bit is unknown too.
     - The rule now exempts an output that reaches the outputs only
       through a gate that a register cleared by the same reset holds
       closed. The four-state reset check reads 0x03 right behind the first
       packet after every ring release and requires 0 with every bit
       known. Before the first ring reset every output is unknown, as in
       every release, because the ring reset is required after power-up.
     - ``make check-reset-x`` in ``make eco14-checks`` (run 022: 257
       reads on the routed netlist, none failed)
     - fixed
   * - RR-14-5
     - M
     - The mask comparison's failing cases never changed M1 or M8 alone,
       "inside every area that differs" was not defined, and the documents
       named two targets, ``eco14-masks`` and ``check-masks``.
     - Two failing cases add one rectangle on M1 and one on M8, and each
       must fail on that layer alone. The specification defines the
       method: cells below the top compared by name, the top's instances
       and shapes as multisets, and a flat XOR inside the boxes where they
       differ. ``make eco14-masks`` is the release's target, which runs the
       generic ``make check-masks`` and its failing cases.
     - ``make eco14-masks`` (run 022: V1 to M7 differ, every failing case
       fails, the M1 and M8 copies on that layer alone)
     - fixed
   * - RR-14-6
     - M
     - Nothing scripted stood in for sign-off's counts of cells added and
       removed.
     - The component comparison holds every cell's name, master, place and
       orientation in the two releases' DEF, and fails on a copy with one
       cell moved by a site. The goal rows of ``signoff/pending`` give the
       six tie cells of the revision field as their cause.
     - ``make eco14-masks`` (run 022: 583,927 cells, none differ, and the
       failing case fails)
     - fixed; the goal rows stay open as the command's counting
   * - RR-14-7
     - M
     - The goal of 157 nets would let 75 nets outside the plan through, and
       nothing checked that the nets routed again are exactly the plan's.
     - ``make eco14-nets`` compares every net of release 1.3's and 1.4's
       DEF with the ECO's list of touched nets, and fails on a list
       without one net. The goal stays at 157, as it was set before the
       first sign-off run, and is not derived again.
     - ``make eco14-nets`` (run 022: 82 nets differ, exactly the list, and
       the failing case fails)
     - fixed
   * - RR-14-8
     - M
     - The leaves were chosen by distance alone.
       ``clknet_leaf_26_ring_clk`` also clocks ring output port registers
       (``out_data_q[3]``, ``out_data_q[5]`` and ``out_valid_q``), so the
       new sinks move the ``ring_out_data`` arcs, and neither the models
       written again nor the boundary check was shown.
     - The hand-off views are written again from the layout, and the
       boundary check compares all three models with flat timing:
       in run 023 every arc is within 10 ps at SS, TT and FF (worst
       3.3 / 1.9 / 1.6 ps in ``func``, 8.9 / 6.3 / 4.8 ps in ``capture``;
       ``ring_rst_n`` 7.0 ps at SS). The clock-tree check also takes ``ring_clk``.
     - the boundary check of ``make eco14-views``; the clock-tree check of
       ``ring_clk`` (run 022: 1,573 registers, insertion 171.4 ps and skew
       12.3 ps at SS, against release 1.3's 171.3 and 12.2 ps)
     - fixed (run 023)
   * - RR-14-9
     - M
     - The register map was not checked to be one to one and to change
       only the eight names, and had no failing case. Sign-off's ``equiv``
       and ``rtl`` passed without a map where the project's own proof was
       INCONCLUSIVE, and ``rtl`` rests 1,439 points on random runs.
     - ``eco/rename_registers.py`` fails when a name is missing or found
       twice, or the new name already exists. A map with bits 0 and 2
       swapped was run once by hand in run 022 and ended INCONCLUSIVE
       after 503 s, with no relation found, which fails, since only a
       proof passes; it did not end as a found difference. Sign-off's ``equiv``, against the synthesis of the patched
       copy, and ``rtl`` pair the renamed registers by themselves. The
       random points of ``rtl`` lie in the lanes' products, as its report
       notes, which was not checked point by point.
     - ``make eco14-equiv`` (run 022: EQUIVALENT with the map,
       INCONCLUSIVE without it)
     - open in part
   * - RR-14-10
     - M
     - Nothing checked that no input of a used cell stays on the tie net.
     - The spare check requires every input of a used cell to be named in
       the plan and refuses a tie net as its signal. A failing case drops
       ``spare_g01_oai/A2`` from the plan and puts it back on its tie net.
     - ``make eco14-spares`` (run 022: passes, and the failing case fails)
     - fixed
   * - RR-14-11
     - L
     - The ``AOI21xp5`` row of the table of cells cannot be built as
       written.
     - The select and the register bit go on A1 and A2, and the old data
       on B.
     - the documents; the spare check holds every pin to the plan
     - fixed
   * - RR-14-12
     - L
     - The interface guide holds three sections twice.
     - None. The copy under review held them twice because of the way it
       was cut from the guide, which has each section once.
     - the documents
     - no change
   * - RR-14-13
     - L
     - Spare flip-flops says that the trees keep release 1.2's load and
       skew, and that the chain description stays release 1.2's.
     - Both sentences now speak of unused spare flip-flops, and name
       release 1.4's eight sinks and its non-scan cells.
     - the documents
     - fixed
   * - RR-14-14
     - L
     - The interface guide's procedure for entering scan leaves out
       ``scan_en`` at 0 while ``test_mode`` changes, and the 20 ns wait.
     - The guide gives both, for entering scan and for returning to
       operation, as the specification's section Scan test does.
     - the documents
     - fixed
   * - RR-14-15
     - L
     - 11.31 - 11.10 is 0.21 fF, not 0.22, and 55.5 + 28.7 is 84.2 ps, not
       84.3.
     - The net goes from 11.095 to 11.315 fF (+0.220 fF), and the detour
       lost 84.2 ps (+55.51 to -28.73 ps).
     - sign-off's extraction (run 022); the trial's sign-off (run 021)
     - fixed
   * - RR-14-16
     - L
     - The table Paths of the change does not say which mode it gives.
     - It gives ``func``, and the flip-flops' rows take the worst slack of
       ``func`` on SI and SE as well as D.
     - sign-off's timing (run 022)
     - fixed
   * - RR-14-17
     - L
     - A surviving mutant was accepted "as in earlier releases", and "the
       write changes no register but ``ERROR_ADDR``" is wrong, because
       ``ERRORS`` and ``STATUS`` bit 4 change too.
     - The survivor, the reset of lane 2's ``valid_q`` in
       ``qnt_lane.sv``, is the one open since release 1.0 (section
       Surviving mutant), not a new one. The guide and the specification
       now say that a refused write changes no register that it addresses,
       counts in ``ERRORS``, sets ``STATUS`` bit 4 and, in release 1.4, may
       record its address in ``ERROR_ADDR``.
     - sign-off's ``mutants`` (run 022)
     - wording fixed; the survivor stays open

Release 2.0 fast speed grade
----------------------------

Release 2.0 runs release 1.4's function at 612.1 ps, synthesized again from
the RTL and laid out in release 1.4's footprint (specification, section
Fast speed grade). It changes the clock of the whole core, so it gets the
same review as the plan. One reviewer who had no part in it was given the
requirements and the section Fast speed grade, and for the latency case
the interface guide and the locked testbench. It ran no tools. It worked
eight cases through the section step by step:

#. the QP loop at 612.1 ps with the 5% derate;
#. the ``lvl_*`` and ``res_*`` outputs from the mean arrival, with the port
   registers' own clock offset;
#. the static drop at the new power;
#. hold at FF with more SLVT cells;
#. utilization and spare reach in the fixed outline;
#. clock insertion under 380 ps with more buffering;
#. the capture arc of ``ring_rst_n``;
#. the latency against the interface guide and the locked testbench.

The figures that it recomputed agreed with the section: the QP loop's
arrival of 706.3 ps against 771.4 ps required (+65.1 ps) with the derates,
the port budgets, the power scaled to the new clock but for RR-20-1, FF
hold of +11.1 ps, the utilization and the spare reach, the clock tree
(227.3 ps of insertion, 41.1 ps of skew, port registers inside the 30.6 ps
window), and the latencies (23 cycles in 14.08 ns, 28 in 17.14 ns, 128 in
78.35 ns). It found the testbench's watchdogs safe at the faster clock. It
reported only faults that it could show, each with its failing case, and
it read the section before the fixes that follow from them.

Here severity H is a requirement, a fix or a test that the documents would
let fail, M a rule that is incomplete or that nothing checks, and L a
figure or sentence that is wrong or unclear.

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 18 8

   * - ID
     - Sev
     - Failing case
     - Fix, or reason for none
     - Covered by
     - State
   * - RR-20-1
     - H
     - The drops of the macro and the chip add. Release 1.4's 10.3 mV left
       the chip 12.6 - 10.3 = 2.3 mV, and the section's estimate of
       11.06 mV leaves 1.54 mV. The chip's own drop carries the macro's
       current, up by 152.1 / 141.66 = 1.074, so a chip built to release
       1.4's share reads 11.06 + 2.3 x 1.074 = 13.53 mV (2.15%), over
       12.6 mV, although the section said that the chip swaps the views
       alone. Scaling the worst rail by the total power is not sound
       either: the worst rails sit at clock buffers, whose power scales by
       1.1, which bounds the drop at 11.33 mV.
     - Sign-off measured 10.74 mV (1.70%) on VDD at ``clkbuf_5_2__f_clk``
       at 151.47 mW. The chip's share falls from 2.3 mV to
       12.6 - 10.74 = 1.86 mV, and its own drop under the macro rises with
       the macro's current, by 151.47 / 141.66 = 1.069. The specification
       drops the claim: the chip swaps the views and checks its own drop
       again against the new share and the new power, which the
       integration notes give by rail.
     - sign-off's ``ir`` (run 025: 1.70% VDD, 1.62% VSS); the integration
       notes, section Release 2.0
     - fixed
   * - RR-20-2
     - M
     - The testbench runs at release 1.4's clock. Its default period is
       0.6734 ns and ``make bench`` passes only the run and the seed, so
       ``make bench`` on release 2.0's copy runs at 673.4 ps. The crossing
       and reset runs test release 1.4's phase relation, and the power
       activity would toggle at 1.485 GHz and hide RR-20-1.
     - ``make fast-bench-clock`` runs all 12 runs of release 2.0's copy
       with ``+period_ns=0.6121`` and fails a run that does not state
       "core period 0.6121 ns". Its failing case, ``make
       fast-bench-clock-fault``, runs at the default period and must fail.
       Both are in CI. Sign-off's testbench applies the design
       description's 0.612 ns, and its power check states that the
       workload runs ``clk`` at 0.612 ns and that ``func`` signs it off at
       0.6121 ns. The project's power measurement runs the workload at
       0.6121 ns.
     - ``make fast-bench-clock`` and its failing case (run 025 and its CI:
       12 runs pass, the run at 0.6734 ns fails); sign-off's ``bench`` and
       ``power`` (run 025)
     - fixed
   * - RR-20-3
     - M
     - ``res_valid``, ``lvl_valid`` and ``coef_ready`` are launched by
       ``u_reset_core.stage2_n``, not by a port register, so no window
       holds its clock, and the section's figures leave a term of 2.9 to
       4.7 ps unexplained.
     - The term is the 5% derate on the two clock paths. The section
       gives the budget of ``res_valid`` at SS on sign-off's extraction:
       ``stage2_n``'s clock 209.6 ps late, the reference register's
       182.8 ps early, 8.7 ps of reconvergence given back, and 234.1 ps
       from ``stage2_n``'s clock to the pin, which leaves 4.9 ps (+5.0 ps
       in a timer session with sign-off's reference register). Sign-off's
       port check counts from the mean arrival, 198.6 ps, not from the
       reference register's early-derated clock, 182.9 ps, and it is the
       check that counts. No RTL or layout change.
     - sign-off's ``slack`` (run 025: ``res_valid`` +24.1 ps at SS, +88.0
       ps at TT, +121.7 ps at FF)
     - fixed in the documents; of the 19.1 ps between the own session
       and sign-off, the mean arrival accounts for 15.7 ps, the rest is
       not traced
   * - RR-20-4
     - M
     - The capture arcs of the reset pins (``ring_rst_n`` 7.0 ps off in
       release 1.4, ``rst_n`` 8.9 ps) are not shown to stay within 10 ps,
       and the capture-mode hold stage adds hold delay on ``rst_n``.
     - Release 2.0's boundary check runs on its own models. Its worst
       capture arc, the setup of ``rst_n`` to ``clk``, is 7.46, 5.55 and
       5.16 ps off at SS, TT and FF, and the setup of ``ring_rst_n`` 0.35,
       0.34 and 0.31 ps. The specification gives the figures.
     - the boundary check of ``make fast-views`` and its failing case
       (run 025: every arc within 10 ps, and the copy with the capture
       setup of ``rst_n`` moved 20 ps fails at that arc alone)
     - fixed (run 025)
   * - RR-20-5
     - L
     - 95.8 + 6.4 + 3.42 + 36.0 is 141.62 mW, not 141.66, and
       1.115 + 0.416 + 0.090 + 2.320 is 3.941 mW, not 3.942.
     - The power table gives sign-off's unrounded parts (95.840, 6.400,
       3.421 and 36.0 mW, which sum to 141.66 mW), and the leakage table
       says that 3.942 mW is the sum of the unrounded rows.
     - the documents
     - fixed
   * - RR-20-6
     - L
     - The leakage rows of run 024 count 85,104 cells, the SLVT table
       85,026.
     - The 78 more are tie cells, 69 ``TIELOx1`` and 9 ``TIEHIx1`` in the
       trial's layout, which the flow's cell count leaves out. The
       section says so.
     - the documents
     - fixed
   * - RR-20-7
     - L
     - The estimate of utilization at sign-off should be about 64.0%, not
       64.2%.
     - Sign-off measured 64.02%, and the section gives it.
     - sign-off's ``placement`` (run 025)
     - fixed
   * - RR-20-8
     - L
     - The first stage of the ring reset synchronizer, -3.7 ps at FF, is
       left out of the list of capture hold misses.
     - The list names it. The capture-mode hold stage repairs every end
       that misses hold at SS or FF: 44 ends under its 12 ps margin, 14
       cells changed.
     - sign-off's ``slack`` in ``capture`` (run 025: hold +27.7, +17.5 and
       +11.6 ps at SS, TT and FF)
     - fixed
   * - RR-20-9
     - L
     - No timing run follows the spares stage.
     - The flow times ``func`` after the spares stage (+9.1 ps setup at
       SS, +12.1 ps hold at FF on the router's extraction), and sign-off
       times all three modes on the final layout (+11.5 ps setup at SS,
       +11.6 ps hold at FF, ``capture`` hold +11.6 ps at FF).
     - ``make fast-route-check`` in CI; sign-off's ``slack`` (run 025)
     - fixed
   * - RR-20-10
     - L
     - The section does not say which window applies to the port
       registers, 5% of the period (30.6 ps) or the kit's 30 ps.
     - Sign-off applies 30.605 ps, 5% of 612.1 ps (its clock check:
       "at most 0.030605" ns), and the section says so.
     - sign-off's ``clocks`` (run 025: 0 of 334 port registers over, the
       farthest 10.8, 11.3 and 12.1 ps from the mean at SS, TT and FF)
     - fixed

Release 2.1
-----------

Release 2.1 had no review of its own. Its two mends answer faults at the
ports that no row above named: a skip transfer judged on ``coef_last`` and
``coef_cand``, which it ignores, and a weight word that a core reset too
short for the ring domain to see sends into the serving bank
(specification, section Release 2.1). The runs ``skip_fields`` and
``bank_reset`` cover them, fail on release 2.0's RTL and catch each fault
put back into release 2.1's copy (run 027). The make targets of releases
1.1 to 2.0 that the rows above cite run at commit ea23f76.
