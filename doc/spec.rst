Alkanet-QNT block specification
===============================

Alkanet-QNT quantizes candidate transform blocks for the encoder, picks the
cheapest candidate of each block by rate-distortion cost, and keeps the
quantization parameter (QP) exactly as the decoder will derive it. The
winner's result record and levels leave on the east edge for entropy coding.
The block is one flat ASAP7 hard macro, ``qnt``, and the SoC stacks eight
copies north to south, one for each CTU row of the wavefront.

This document is the reference for the RTL, the reference model
(``model/qnt_model_pkg.sv``) and the testbench. Every number that
verification needs is given here once.

The RTL is frozen at commit 69c53bc, the commit that signed off in run
009. From there on, an RTL change needs a reason from a report, a review
finding or a failing test, and its commit states that reason. The macro is
one flat level, so flat timing across a hierarchy of partitions does not
apply to it, and sign-off times the whole macro at once.

One RTL change has been made since the freeze. The ring output register at
the north pins answers the boundary check of run 009, in which the SS model's
``ring_out_data`` clock-to-output arcs came out up to 25.8 ps off the routed
macro's, against a limit of 10 ps (run 009's record, section on the hand-off
views). A ring hop takes two ``ring_clk`` cycles since.

Release 1.0 is commit 9cec535. Release 1.1, commit fd6616c, is release 1.0
with a functional ECO of the ring's write checks, which refuses a
configuration write whose value lies outside its range (see Registers).
Release 1.0's RTL stays as it is, and the ECO's RTL change is a patch that
the build applies to a copy. Release 1.2 has release 1.1's RTL and function.
It times the scan capture cycle as a third mode, ``capture`` (see Scan
test), and adds three hold cells to release 1.1's routed layout by a
second ECO (see Release 1.2 ECO). Release 1.3 has release 1.2's function
but for a revision field in the low byte of ``ID`` (see Registers), and a
third ECO adds it and groups of spare cells to release 1.2's routed layout,
so that a later fix can be made by a change of metal alone (see Release 1.3
ECO and Spare cells and metal-only changes). Release 1.4 is the first such
change. It adds the read-only register ``ERROR_ADDR`` and writes 0x14 into
the revision field, built from release 1.3's spare cells by a change of
metal alone on its routed layout (see Release 1.4 ECO). Release 2.0 has
release 1.4's function at a core clock of 1.6335 GHz, synthesized and laid
out again from the RTL (see Fast speed grade). Release 2.1 is release 2.0
with two faults at the ports mended, a skip transfer judged on fields that
it ignores and a weight word that a short core reset sends into the serving
bank, laid out again from the RTL at the same clock (see Release 2.1).
Releases 1.0 to 2.0 keep both faults, and the sections Transfers and The
crossing give the way round each. A rule that holds in some releases only
names them, and every other rule holds in all seven.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Core clock
     - ``clk``
     - 1.485 GHz, period 0.6734 ns
   * - Ring clock
     - ``ring_clk``
     - 250 MHz, period 4.0 ns, asynchronous to ``clk``
   * - Core reset
     - ``rst_n``
     - active low, asynchronous input
   * - Ring reset
     - ``ring_rst_n``
     - active low, asynchronous input
   * - Modes
     - ``func``, ``shift``, ``capture``
     - ``shift`` runs both clocks at 200 MHz with ``scan_en`` = 1 and
       ``test_mode`` = 1; ``capture`` pulses ``clk`` and then ``ring_clk``
       once each, one 200 MHz cycle apart, with ``scan_en`` = 0 and
       ``test_mode`` = 1 (section Scan test)
   * - Sizing parameter
     - ``LANES``
     - 8 quantizer lanes

Each reset is synchronized to its own clock in both directions: a two-flop
synchronizer samples the pin, and its output is the only reset that logic and
port gates see. Registers use synchronous resets, because no scan flop of the
kit has an asynchronous reset. When ``test_mode`` is 1 the synchronizer is
bypassed and the pin drives the reset directly. ``test_mode`` may change only
while both resets are asserted. Both clocks must run while a reset is
asserted.

Any phase between the clocks is allowed, and ``clk`` must run at least as
fast as ``ring_clk``, because the crossing drops a request that sees no
acknowledge for 16 ``ring_clk`` cycles (see The crossing). ``ring_clk`` may
stop while no packet is in flight and ``STATUS`` bit 3 is clear.

With the synchronizer, the core's synchronized reset is asserted after
the second rising edge of ``clk`` that samples ``rst_n`` low, and the
registers, whose resets are synchronous, hold their reset values after the
third. It is released after the second rising edge that samples ``rst_n``
high, and the registers leave their reset values at the third. The ring
domain behaves the same on ``ring_clk``.

Ports
-----

All port registers stand next to their pins. Outputs are driven straight from
registers, except that ``coef_ready``, ``res_valid`` and ``lvl_valid`` are
ANDed with the registered core reset (``valid & ~in_reset``), and
``ring_out_valid`` with the registered ring reset, so that no transfer is
offered or taken while the logic behind it is in reset. The ring has two
register stages a copy: the input packet register at the south pins, and the
output register at the north pins, which the execution logic loads.

Coefficient stream (west, inputs sampled on ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``coef_valid``
     - 1
     - a beat is offered
   * - ``coef_ready``
     - 1 (out)
     - the beat is taken at a rising edge where both are 1
   * - ``coef_data``
     - 128
     - coefficient k (0 to 7) in bits 16k+15:16k, signed
   * - ``coef_cand``
     - 2
     - candidate index within the block (0 to 3)
   * - ``coef_cand_last``
     - 1
     - this candidate is the block's last
   * - ``coef_last``
     - 1
     - last beat of the candidate
   * - ``coef_size``
     - 2
     - 0: 4x4, 1: 8x8, 2: 16x16, 3: 32x32
   * - ``coef_comp``
     - 2
     - 0: Y, 1: Cb, 2: Cr (3 is malformed)
   * - ``coef_list``
     - 1
     - 0 intra, 1 inter
   * - ``coef_qp``
     - 7
     - candidate's luma QP, signed (-12 to 63)
   * - ``coef_x``, ``coef_y``
     - 4 each
     - block position in the CTU, luma 4-sample units
   * - ``coef_qg_first``
     - 1
     - the transfer opens a quantization group
   * - ``coef_cu_last``
     - 1
     - the transfer is the last block of its CU
   * - ``coef_cu_x``, ``coef_cu_y``
     - 4 each
     - CU origin in the CTU, luma 4-sample units
   * - ``coef_cu_w``, ``coef_cu_h``
     - 4 each
     - CU width and height in luma 4-sample units, minus 1
   * - ``coef_ctu_first``
     - 1
     - the transfer is the first of a CTU
   * - ``coef_row_first``
     - 1
     - the transfer is the first of a CTU row (implies ``coef_ctu_first``
       and ``coef_qg_first``)
   * - ``coef_above_qp``
     - 7
     - VVC only: QP of the CU above the row's first quantization group, in
       the CTU row above
   * - ``coef_above_avail``
     - 1
     - ``coef_above_qp`` is valid
   * - ``coef_skip``
     - 1
     - one-beat QP-only transfer for a CU without residual

Result record and level stream (east, outputs on ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``res_valid``
     - 1
     - one record this cycle
   * - ``res_winner``
     - 2
     - winning candidate index
   * - ``res_qp``
     - 7
     - final QP of the CU's group, signed
   * - ``res_dqp``
     - 7
     - coded delta QP, signed, 0 when none is coded
   * - ``res_coded``
     - 1
     - the winner codes at least one nonzero level
   * - ``res_error``
     - 1
     - malformed transfer or no eligible candidate
   * - ``lvl_valid``
     - 1
     - one beat of levels this cycle
   * - ``lvl_data``
     - 128
     - level k in bits 16k+15:16k, signed, raster order as the input
   * - ``lvl_first``, ``lvl_last``
     - 1 each
     - first and last beat of a stream

The east side has no back-pressure.

Ring, scan and test (south inputs, north outputs at the same x)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - South (in)
     - North (out)
     - Meaning
   * - ``ring_in_valid``
     - ``ring_out_valid``
     - packet valid, on ``ring_clk``
   * - ``ring_in_data[47:0]``
     - ``ring_out_data[47:0]``
     - packet, on ``ring_clk``
   * - ``scan_in[15:0]``
     - ``scan_out[15:0]``
     - core scan chains on ``clk``
   * - ``scan_in_ring``
     - ``scan_out_ring``
     - ring scan chain on ``ring_clk``
   * - ``scan_en``
     - ``scan_en_out``
     - scan enable, passed through combinationally
   * - ``test_mode``
     - ``test_mode_out``
     - test mode, passed through combinationally

Until the chains are stitched, the scan outputs are tied low in the RTL.

Transfers
---------

A block is one transform block with one to four candidates, each the same
block at a different QP. Its candidates arrive back to back with
``coef_cand`` counting 0, 1, 2, 3, each in ``N*N/8`` beats (2, 8, 32 or 128)
in raster order, eight coefficients a beat: beat b holds coefficients
8b to 8b+7 of the block in raster order (for 4x4, beat 0 is rows 0 and 1).
The sideband is sampled on a candidate's first beat and ignored on the other
beats. Every candidate of a block takes the beat count of the first
candidate's ``coef_size``, and a candidate ends by that count, whatever
``coef_last`` says. The block
ends with the candidate that has ``coef_cand_last`` or with the fourth
candidate.

A skip transfer (``coef_skip`` = 1 on the first beat of a block) is one beat.
It ignores ``coef_last``, ``coef_cand``, ``coef_cand_last``, its data,
``coef_qp``, size, component and list, and ``coef_skip`` on a later
candidate's first beat is ignored. The origin rule and the first-after-reset
rule below apply to a skip as they do to a block. A skip is a block with no
candidates: it gets a record with ``res_coded`` = 0, ``res_dqp`` = 0,
``res_winner`` = 0 and ``res_qp`` set to the group QP, and it has no level
stream. It takes its place in the record order like any other block.

Releases 1.0 to 2.0 judge a skip's ``coef_last`` and ``coef_cand`` as on a
block's first beat, so a skip with ``coef_cand`` other than 0 or with
``coef_last`` = 0 gets ``res_error`` = 1 there, with the other fields of the
skip record. With those releases, drive ``coef_cand`` = 0 and ``coef_last``
= 1 on every skip.

A block is malformed, and its record has ``res_error`` = 1, when:

* ``coef_last`` is 1 on a beat other than the candidate's last by count, or
  0 on that last beat;
* ``coef_cand`` differs from the candidate's position in the block;
* a candidate's ``coef_size``, ``coef_comp``, ``coef_list``, ``coef_x``,
  ``coef_y`` or any CU or group field differs from the first candidate's;
* ``coef_comp`` is 3;
* the block origin (``coef_x``, ``coef_y``) lies outside its CU
  (``coef_cu_x`` to ``coef_cu_x + coef_cu_w``, and likewise in y);
* a fourth candidate arrives without ``coef_cand_last``;
* it comes after a core reset and before the first transfer whose first
  beat carries ``coef_row_first``.

A block with no eligible candidate also has ``res_error`` = 1. An error
record has ``res_winner`` = 0, ``res_coded`` = 0, ``res_dqp`` = 0 and
``res_qp`` set to the group QP, and no level stream. For the QP state an
error block counts as a block whose winner codes nothing. The group fields
compared between candidates are the CU and group fields, ``coef_ctu_first``,
``coef_row_first``, ``coef_above_qp`` and ``coef_above_avail``, bit for bit.
The group opening and the map write of an error block use its first
candidate's fields. An error block commits the configuration and opens its
group like any other block, its row start included, so a malformed
row-start block commits the row settings and takes the slice QP. The
first-after-reset condition clears at the first transfer whose first beat
carries ``coef_row_first``, even a malformed one. Error records before it
have ``res_qp`` = 0, because the QP state is cleared.

Quantizer arithmetic
--------------------

All values are integers. ``>>`` is an arithmetic shift right, ``/`` and
``%`` take the floor and the non-negative remainder.

Tables
~~~~~~

``QUANT_SCALE[0..5] = 26214, 23302, 20560, 18396, 16384, 14564``

``DIST_SCALE[0..2] = 25600, 32254, 40637``
(round(0.390625 x 2^(b/3) x 2^16))

QP index
~~~~~~~~

For a candidate with luma QP ``q``:

* luma: ``qc = q``;
* chroma: ``qi = clip(-12, QMAX, q + offset_c)`` with ``offset_c`` the
  committed Cb or Cr offset and ``QMAX`` 57 for HEVC and 63 for VVC, then
  ``qc = CHROMA_TABLE[qi + 12]``.

``qp' = qc + 12`` (0 to 75), ``per = qp' / 6``, ``rem = qp' % 6``.
``log2n = 2 + coef_size``, ``tshift = 5 - log2n`` (3 to 0),
``qbits = 14 + per + tshift`` (14 to 29).

For chroma, the range of ``qp'`` rests on the range of the chroma table
entries (see Registers), which release 1.1 enforces on every write and
release 1.0 leaves to you.

Weight and step product
~~~~~~~~~~~~~~~~~~~~~~~

Each weight entry ``r`` is a 16-bit unsigned reciprocal of a scaling factor
``m`` (1 to 255): ``r = round(65536 / m)``, and 65535 for ``m`` = 1. For
every coefficient, ``ws = (r * QUANT_SCALE[rem] + 2048) >> 12``, an unsigned
value below 2^19. For a flat list (``m`` = 16, ``r`` = 4096), ``ws`` equals
``QUANT_SCALE[rem]``.

Forward quantization
~~~~~~~~~~~~~~~~~~~~

For a coefficient ``c`` (16-bit signed):

1. ``a = |c|`` (0 to 32768, unsigned);
2. ``p = a * ws`` (up to 35 bits);
3. ``off = RND << (qbits - 9)``, with ``RND`` 171 for intra and 85 for
   inter;
4. ``u = (p + off) >> qbits``;
5. the level magnitude is ``lm = min(u, 32768)`` if ``c`` < 0, else
   ``min(u, 32767)``;
6. the level is ``-lm`` if ``c`` < 0, else ``lm``. It always fits 16 bits
   signed.

Error and distortion
~~~~~~~~~~~~~~~~~~~~

The error is measured in units of the local quantizer step with 8 fractional
bits:

1. ``v = p >> (qbits - 8)``;
2. ``e = v - (lm << 8)``, a signed value, saturated to -32767 to 32767;
3. the lane's squared error is ``e * e`` (at most 30 bits).

For each candidate, ``SE`` is the sum of ``e * e`` over all its coefficients,
saturated at 2^32 - 1, and ``R`` is the sum of ``lm`` over all its
coefficients (at most 26 bits). The candidate is coded when ``R`` > 0.

The distortion in units of 1/256 of the pixel-domain squared error is:

``qp' = 3 * k + b`` (``b`` = 0 to 2),
``D = ((SE * DIST_SCALE[b]) << k) >> 24``, saturated at 2^48 - 1.

The transform's scaling (a coefficient-domain error of a 4x4 block is 64
times its pixel error, of a 32x32 block once) cancels against ``tshift`` in
the step, so ``D`` compares across QPs and sizes. For a flat list ``D``
approximates the squared error of the reconstruction; for other lists the
error is weighted by the list.

Cost
~~~~

``lambda`` is the committed 28-bit unsigned ring register, in units of 1/256
of pixel squared error for each unit of rate, and is the same for every
candidate of a block. The partial cost is ``P = D + lambda * R``, and the
cost is ``C = P + lambda * B`` with ``B`` the delta-QP bits below. Both sums
saturate at 2^56 - 1.

Delta QP and rate
~~~~~~~~~~~~~~~~~

The wrap of a QP difference into the codec's range:

* HEVC: ``d = ((q - pred + 32) mod 64) - 32`` (-32 to 31);
* VVC: ``d = ((q - pred + 38) mod 76) - 38`` (-38 to 37).

The bits of a coded delta follow ``cu_qp_delta_abs`` (a truncated unary
prefix with cMax 5 and an order-0 Exp-Golomb suffix) and the sign:
``B(0) = 1``; for ``1 <= |d| <= 4``, ``B = |d| + 2``; for ``|d| >= 5``,
``B = 5 + (2 * floor(log2(|d| - 4)) + 1) + 1``.

Selection
~~~~~~~~~

A candidate is legal when ``q`` lies in -12 to 51 for HEVC or -12 to 63 for
VVC. Against the group state (``pred``, ``coded_in_group``, ``group_qp``
below), each legal candidate is eligible when it is uncoded, or when the
group has coded no delta yet, or when ``q`` equals ``group_qp``. Its bits are
``B(d)`` for ``d`` the wrap of ``q - pred`` when it is coded and the group has
coded no delta yet, and 0 otherwise. The winner is the eligible candidate
with the least cost ``C``, the lowest index on a tie.

* A coded winner in a group without a delta codes ``res_dqp`` = ``d``, and the
  group QP becomes ``q``.
* A coded winner in a group that has a delta codes no delta
  (``res_dqp`` = 0).
* An uncoded winner codes no delta, and its final QP is the group QP.

``res_qp`` is the group QP after the decision.

QP tracking
-----------

The tracker follows H.265 clause 8.6.1 and H.266 clause 8.7.1 with wavefront
parallel processing enabled, one slice per picture row start, and a CTU of
64x64.

* ``last_qp`` is the group QP of the last decided CU. At a row start it is
  replaced by the committed slice QP.
* A skip transfer is a commit point like a block's read start.
* At a row start ``last_qp`` takes the slice QP, and the transfer opens a
  group even without ``coef_qg_first``.
* The quantization group opens at a transfer with ``coef_qg_first``. Its origin
  is the CU origin rounded down to the committed group size (8, 16, 32 or 64).
* The left neighbour QP ``qa`` is the QP map entry at (origin x - 1, origin
  y) when origin x > 0, and ``last_qp`` otherwise. The above neighbour ``qb``
  is the entry at (origin x, origin y - 1) when origin y > 0, and
  ``last_qp`` otherwise.
* ``pred = (qa + qb + 1) >> 1``. For VVC, at a row start with
  ``coef_above_avail``, ``pred`` is ``coef_above_qp``.
* When the group opens, ``coded_in_group`` = 0 and ``group_qp`` = ``pred``.
* When a transfer with ``coef_cu_last`` is decided, every QP map entry of the
  CU's area is written with ``group_qp``, and ``last_qp`` becomes
  ``group_qp``.

The committed slice QP lies in the QP range of the committed codec (see
Selection) in release 1.1, because the ring refuses every write that would
leave it outside. Release 1.0 does not check it, and the outcome of a slice
QP outside that range is not specified.

The QP map holds the current CTU at 4x4 granularity (16 x 16 entries of 7
bits), so VVC's 4x4 CUs keep their own neighbour QPs.

The QP loop is one cycle and must stay so. A decision registers its group QP
and coded flag. In the next cycle the map write of that decision is bypassed
to the reads of the next block, whose neighbour QPs ``qa`` and ``qb`` are
registered at the end of the same cycle. ``pred`` is formed from the
registered ``qa`` and ``qb`` in the stage after.

Weights
-------

Two weight banks of 64 words of 256 bits. Entry i of a word is in bits
16i+15:16i. The active bank serves reads; ring writes go to the other.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0 to 5
     - 4x4 lists, matrix id 0 to 5, entry ``4y + x``
   * - 6 to 29
     - 8x8 lists, matrix id m in words 6 + 4m to 9 + 4m; word 6 + 4m + j
       holds rows 2j and 2j+1, entry ``8(y - 2j) + x``
   * - 30 to 53
     - 16x16 lists (8x8 base), laid out as the 8x8 lists from word 30
   * - 54 to 61
     - 32x32 lists (8x8 base), matrix id 0 (intra) and 1 (inter), from word 54
   * - 62
     - DC entries: 0 to 5 for the 16x16 lists, 6 and 7 for the 32x32 lists
   * - 63
     - unused

The matrix id is ``3 * coef_list + coef_comp``. A 32x32 chroma block uses
the 16x16 list and DC of its matrix id; a 32x32 luma block uses the 32x32
list ``coef_list``. A coefficient at (x, y) in a block of size N uses base
entry (x * B / N, y * B / N), with B = 4 for 4x4 blocks and 8 otherwise. For
16x16 and 32x32 blocks the coefficient at (0, 0) uses the DC entry instead.

Configuration and the ring
--------------------------

Every configuration and status register lives in the ring domain, so every
packet completes in the cycle after a copy samples it.

Packet
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``ring_*_data``
     - Field
   * - 47:44
     - hop count
   * - 43
     - broadcast
   * - 42
     - write (0 read)
   * - 41
     - executed
   * - 40
     - error
   * - 39:32
     - register address
   * - 31:0
     - data

Each copy registers the packet on ``ring_clk``, handles it in the next cycle,
and loads the result into its output register, which forwards it north, so a
packet takes two ``ring_clk`` cycles a copy and 16 through a column of eight. A copy that
receives a unicast packet with hop count 0 and ``executed`` = 0 executes it and
sets ``executed``. Otherwise a nonzero hop count is decremented as it passes.
Hop h therefore addresses the h-th copy from the injection point. A broadcast
write executes in every copy and sets ``executed``; a broadcast read executes
nowhere and sets ``error``. A read returns the register in ``data``. A write
that is refused returns with ``error`` set and sets the sticky error bit. An
invalid packet is forwarded as invalid. A copy in ring reset forwards nothing
(``ring_out_valid`` = 0 from its first reset cycle), so a ring reset is
column-wide. A write in the packet sampled one edge before the reset takes
effect still takes effect, but the packet is not forwarded.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x514E5401, in release 1.3 0x514E5413, in release 1.4 0x514E5414,
       in release 2.0 0x514E5420, in release 2.1 0x514E5421
     - block identification, with the revision field in bits 7:0 from
       release 1.3 (see Revision field)
   * - 0x01
     - ``STATUS``
     - RO
     - see text
     - bit 0 core active bank, bit 1 bank change pending, bit 2 core in
       reset, bit 3 crossing busy, bit 4 sticky error
   * - 0x02
     - ``ERRORS``
     - RW
     - 0
     - count of refused writes (16 bits, saturating); a write clears it and
       the sticky error bit
   * - 0x03
     - ``ERROR_ADDR``
     - RO
     - 0
     - release 1.4: address of the first refused write since the sticky
       error bit was last 0 (8 bits), read as 0 while that bit is 0
   * - 0x04
     - ``LAMBDA``
     - RW
     - 0x100
     - 28-bit lambda, taken at a block boundary
   * - 0x05
     - ``CODEC``
     - RW
     - 0
     - 0 HEVC, 1 VVC, taken at a row start
   * - 0x06
     - ``GROUP``
     - RW
     - 3
     - log2 of the quantization group size (3 to 6), taken at a row start
   * - 0x07
     - ``SLICE_QP``
     - RW
     - 32
     - 7-bit signed slice QP in the codec's QP range (see Selection), taken
       at a row start
   * - 0x08
     - ``CHROMA_OFFSET``
     - RW
     - 0
     - Cb offset in bits 4:0, Cr offset in bits 12:8, signed (-12 to 12),
       taken at a row start
   * - 0x09
     - ``BANK``
     - RW
     - 0
     - active weight bank, taken at a row start
   * - 0x0A
     - ``WEIGHT_ADDR``
     - RW
     - 0
     - weight word address (6 bits)
   * - 0x10 to 0x17
     - ``WEIGHT_DATA``
     - WO
     - none
     - sub-word k holds entries 2k and 2k+1; writing 0x17 sends the word;
       refused while a bank change is pending
   * - 0x40 to 0x52
     - ``CHROMA_TABLE``
     - RW
     - identity
     - entries 4i to 4i+3 in bits 6:0, 14:8, 22:16, 30:24 of word 0x40 + i,
       each 7-bit signed (-12 to 63); entry j gives the chroma QP for
       ``qi = j - 12``; taken at a row start

Reads of other addresses, and of ``WEIGHT_DATA``, return 0. Writes to
``ID``, ``STATUS``, ``ERROR_ADDR`` and other addresses are refused. Unused
bits read as 0 and are ignored on a write, except by the ``GROUP`` check
below. The value
of a signed field is its listed bits read as a two's-complement number of
the field's width. ``WEIGHT_ADDR`` does not advance by itself. The
sub-words of ``WEIGHT_DATA`` and ``WEIGHT_ADDR`` keep their values until
they are written again, through the send of a word at 0x17 and through
configuration writes. ``SLICE_QP``
reads back zero-extended. Sub-word k of ``WEIGHT_DATA`` is bits 32k+31:32k
of the word. A broadcast packet's nonzero hop count is decremented like a
unicast one's.

In both releases a ``GROUP`` write is refused when its whole 32-bit data
word, taken as unsigned, lies outside 3 to 6. A write of 0x104 is therefore
refused although its bits 2:0 are 4. Release 1.0 checks no other value, and
the outcome of any other value outside its range is not specified.

Release 1.1 also refuses a configuration write in these cases:

* ``SLICE_QP`` outside the QP range of the codec that the copy's ``CODEC``
  register holds at the write, whatever codec the core has committed;
* ``CODEC`` written with 0 while ``SLICE_QP`` lies above the HEVC range;
* ``CHROMA_OFFSET`` with either offset outside its range in the table;
* ``CHROMA_TABLE`` with any of the word's four entries outside its range in
  the table, under either codec.

One field out of range refuses the whole write. The first two cases keep
the ring's configuration legal after every accepted write, and every
transfer to the core carries the whole configuration, so the core never
commits a slice QP outside its codec's range. ``LAMBDA``, ``BANK`` and
``WEIGHT_ADDR`` are never refused for a value, because every value of their
bits is in range. Neither is ``WEIGHT_DATA``, because word 63 and entries 8
to 15 of word 62 are unused and may hold anything, and every 16-bit entry
gives a defined ``ws`` (see Weight and step product). A broadcast write is
judged in each copy on that copy's own registers.

Every refusal, in every release and for any cause, has the same outcome.
A refused write changes no register that it addresses and starts no
transfer. Its packet leaves with ``error`` and ``executed`` set, it counts
one in ``ERRORS``, it sets the sticky error bit (``STATUS`` bit 4) and, in
release 1.4, it may record its address in ``ERROR_ADDR``. A broadcast read
sets ``error`` but neither counts nor sets the sticky bit. Writes to
``ERRORS`` are never refused.

In release 1.4 ``ERROR_ADDR`` loads the packet's address field (bits
39:32) in every ``ring_clk`` cycle in which the sticky error bit is 0, and
holds from the edge at which a refusal sets that bit. It therefore keeps
the address of the first refusal since a write to ``ERRORS`` or a ring
reset last cleared the bit, and a later refusal leaves it unchanged. A read
returns it in bits 7:0 while the sticky bit is 1, and 0 while the bit is 0,
whatever the register holds. A write to 0x03 is refused and, as a first
refusal, records 0x03. A broadcast write is judged and recorded in each
copy, and a broadcast read records nothing. A core reset alone leaves the
register as it is. The Alkanet-QNT interface guide, section Address of the
first refusal, lists the cases at the ports.

Revision field
~~~~~~~~~~~~~~

From release 1.3 on, bits 7:0 of ``ID`` hold the release number in BCD,
the major number in bits 7:4 and the minor number in bits 3:0. Bits 31:8
keep 0x514E54. Release 1.3 reads 0x13, so ``ID`` reads 0x514E5413, and
release 1.4 reads 0x14 (0x514E5414). Releases 1.0, 1.1 and 1.2 have no
field and read 0x01 there. No release has
the major number 0, so 0x01 stands for these three and for no number of
the scheme. The field holds minor numbers 0 to 9, so release 2.0 (0x20)
follows release 1.9, and no tenth minor release is planned. Release 2.0
reads 0x20 and release 2.1 reads 0x21, each from its own RTL.

Each bit b comes from a pair of tie cells that stand side by side, a
``TIEHIx1`` (``u_ring.u_revision.g_bit[b].u_high``) and a ``TIELOx1``
(``u_ring.u_revision.g_bit[b].u_low``). The bit's net
(``u_ring.revision[b]``) leaves the cell that gives the bit its value, and
the other cell's output is open. In the patched RTL the wrapper
``qnt_revision`` (instance ``u_ring.u_revision``, parameter ``VALUE``)
holds the pairs, and the read logic takes the eight bits as nets.

.. list-table:: Revision field of releases 1.3 (0x13) and 1.4 (0x14)
   :header-rows: 1

   * - Bit
     - Release 1.3
     - Release 1.4
   * - 7, 6, 5
     - 0, on ``u_low``
     - 0, on ``u_low``
   * - 4
     - 1, on ``u_high``
     - 1, on ``u_high``
   * - 3
     - 0, on ``u_low``
     - 0, on ``u_low``
   * - 2
     - 0, on ``u_low``
     - 1, on ``u_high``
   * - 1, 0
     - 1, on ``u_high``
     - 0, on ``u_low``

Each later release that changes metal only writes its own number. For every
bit in which its number differs from the one before, it moves the bit's net
from the output pin of one cell of the pair to the output pin of the other,
which changes one wire and its via onto the M1 pin (see Spare cells and
metal-only changes). Release 1.4 differs from 0x13 in bits 2:0 (0x13 XOR
0x14 = 0x07), so it moves bits 1 and 0 from ``u_high`` to ``u_low`` and
bit 2 from ``u_low`` to ``u_high``. The plan of such a release counts the
revision nets that it moves among its nets routed again, three for release
1.4.

The proof of the netlist against the patched RTL cannot catch a wrong
``VALUE``, because both sides take it from the same patch. Two checks
therefore hold an expected value of their own, written apart from the RTL.
The spare check reads the field from the tie wiring of the routed layout
(see Checking the groups), and the testbench on the routed netlist compares
every read of ``ID`` with its own value (see Release 1.3 ECO and Release
1.4 ECO).

The crossing
~~~~~~~~~~~~

Configuration crosses to the core by a four-phase request and acknowledge
handshake with two-flop synchronizers. The ring domain loads held data (the
whole configuration, or one weight word with its address) into registers
without reset, raises the request, lowers it when the acknowledge arrives,
and is busy until the acknowledge falls again. The core takes the held data on
the first cycle it sees the request high, having seen it low since its own
reset ended, and raises the acknowledge.

* A configuration write updates its register and starts a transfer of the
  whole configuration. A weight word starts a transfer of that word.
* Every write but one to ``ERRORS`` is refused while the crossing is busy
  or the core is in reset, because the weight sub-words and address are
  assembled in the held data itself. The crossing stays busy until the
  synchronized acknowledge has fallen. A write to a writable register other
  than ``ERRORS``, with a value that its release accepts, is therefore
  refused exactly when ``STATUS`` bit 2 or 3 is set, or bit 1 for
  ``WEIGHT_DATA``.
* A request that sees no acknowledge for 16 ``ring_clk`` cycles is dropped.
  A core reset of two ``clk`` cycles can pass unseen by the ring domain,
  and the core takes no request that it has not seen low since its reset, so
  without the time-out the crossing would wait forever.
* A write to ``WEIGHT_DATA`` is refused from a ``BANK`` write until the core
  reports the new active bank (bit 1 of ``STATUS`` clear).
* A weight word carries its bank with it. The ring domain chooses the bank
  when it accepts ``WEIGHT_DATA`` 0x17, as the bank that ``BANK`` does not
  name, which is then also the bank that the core does not read, and the
  core writes the word there. A core reset that meets the word returns the core's bank
  to 0 but not the word's, so a word never lands in the bank that ``BANK``
  names for the core. It lands in the other bank, or, if the request is
  dropped, nowhere.
* Releases 1.0 to 2.0 choose the bank in the core, as the bank that the core
  does not read when it writes the word. After a core reset of a few ``clk``
  cycles, which the ring domain can miss, the core reads bank 0 until the
  next row start, so a word accepted for bank 0 while ``BANK`` is 1 can land
  in bank 1, the bank that serves, with no error, count or status bit to
  show it. With those releases, hold ``rst_n`` low for at least 60 ``clk``
  cycles whenever a weight word may be in flight, so that the ring domain
  sees the reset, or write no weight word while a core reset can occur.
* The core keeps a received copy of the configuration and commits it: lambda
  when a block's read starts, everything else when a row-start block's read
  starts.
* The core reports whether it has taken a configuration since its reset,
  as a level that is synchronized into the ring domain. While the ring
  domain sees the core out of reset and this level low, the crossing is
  busy, and once the handshake is idle with the acknowledge low, the ring
  domain sends the whole configuration again. ``coef_ready`` rises only
  after the core has taken it. The level also covers a core reset shorter
  than a ``ring_clk`` period, which ``STATUS`` bit 2 may never show.
* A request in progress is not dropped for this level. It ends by its
  acknowledge, by the 16-cycle time-out, or when the ring domain sees the
  core in reset. The ring domain then waits for the acknowledge to fall,
  and sends the whole configuration again if the core has not taken one
  since its reset. While the ring domain sees the core in reset, the
  crossing is busy only until such a handshake has ended, so ``STATUS``
  bit 3 can be clear while bit 2 is set.
* A weight word in flight when the core is reset may or may not be written
  into the bank that it carries; write it again.

Resets
------

A core reset alone stops the core: blocks in flight are dropped without
records, a stream in progress ends without ``lvl_last``, the QP state (the map
to 0) and the received and committed configuration are cleared (all zero,
group size 8), and the active bank is reset to 0. The weight banks keep their
contents. The ring domain keeps its registers and sends them again when the
core leaves reset. The first block after a core reset must carry
``coef_row_first``; earlier blocks get ``res_error``.

A ring reset alone returns every ring register to its reset value. The core
keeps running on its committed configuration. A request that the core had not
seen when the ring reset took effect is never executed.

Scan test
---------

Every register of the RTL is a scan flop on a chain, except the eight
flip-flops of release 1.4's ``ERROR_ADDR``. They are spare cells on no
chain, so release 1.4 is full scan but for these eight flip-flops (see
Release 1.4 ECO, section Scan). Each copy has 16 core chains on ``clk`` and
one ring chain on ``ring_clk``; a chain never changes clock. The kit's scan
flop has only an inverted output, so every chain inverts from flop to flop,
and each chain ends in a lockup latch on its own clock that drives its
``scan_out`` pin. A test runs in three modes, each timed at SS, TT and FF:
``shift`` while the chains load and unload, ``capture`` for the capture
cycles between them, and ``func`` in operation. ``test_mode`` is 1 in
``shift`` and ``capture`` and 0 in ``func``. It may change only while both
resets are asserted and ``scan_en`` is 0, and the tester waits 20 ns
after it changes before the next clock edge that matters; the clocks may
run at the shift rate or stop meanwhile. That covers seven pass-throughs
of at most 0.25 ns, the chip's 1.6 ns and the few gates of the reset
selects. To return to operation
after a test, the tester sets ``scan_en`` to 0, asserts both resets for three
cycles of each clock, which with the bypass open resets every register,
sets ``test_mode`` to 0 and keeps the resets asserted for three more cycles
of each clock, so that the synchronizers fill, before it releases them.
With ``scan_en`` at 1 every register takes its scan input, and a reset
would reach none.

The tester runs at the shift rate, 200 MHz, and each tester cycle starts
with the rising edge of the clocks that pulse in it.

#. Load. ``scan_en`` is 1 and both resets are released. ``clk`` and
   ``ring_clk`` pulse together in every cycle until every chain holds its
   pattern.
#. ``scan_en`` falls. The tester changes it after the last load edge, so
   that it reaches each copy within the budget below, and it reaches every
   scan mux and clock gate test enable before the next edge.
#. Capture, first cycle: ``clk`` pulses once and ``ring_clk`` stays low.
   Every ``clk`` register takes its functional input.
#. Capture, second cycle: ``ring_clk`` pulses once and ``clk`` stays low.
   Every ``ring_clk`` register takes its functional input.
#. ``scan_en`` rises. The tester changes it after the second capture edge,
   and it reaches every scan enable before the first unload edge.
#. Unload, with the next load shifting in behind it, as in the first step.

Each capture cycle has one pulse of one clock, and the two clocks never
pulse in the same cycle while ``scan_en`` is 0. A crossing from ``ring_clk``
to ``clk`` is therefore launched at the last load edge and captured one
period later, in the first capture cycle, before ``ring_clk`` pulses again.
A crossing from ``clk`` to ``ring_clk`` is launched in the first capture
cycle and captured in the second. Both are timed as paths between two
clocks of one 5 ns waveform: setup over the one period, and hold against the
capturing clock's edge one period earlier, because the edge at which the
source launches is, for the capturing clock, the last load edge, at which
``scan_en`` is still 1 and the register takes its scan input (section
Timing exceptions). The timer thus needs neither a false path nor a clock
group between the clocks in ``capture``. Two capture cycles in this order
also make the result independent of the skew between the two clock trees,
which the chip does not balance.

In ``capture`` the reset bypass is open, so ``rst_n`` and ``ring_rst_n``
are synchronous data inputs of their domains. The tester holds them high
while the chains shift. A pattern may drive either of them low through both
capture cycles, changing it with ``scan_en``, and drives it high again
before the first unload edge. Every register whose clock pulses then takes its reset value
through the same logic as in operation, and the registers of the reset
synchronizers take the pin as data. A register behind a clock gate that
the reset closes gets no pulse and keeps its loaded bit, as such registers
keep their values through a reset in operation. The core reset pin also
reaches the ring domain's synchronizer of the core reset, which samples it
in the second capture cycle.

Every clock gate has its test enable on ``scan_en``. While the chains shift
each gate is open. In a capture cycle each gate passes the pulse only if its
functional enable is 1, and its enable comes from registers that the load
set, so a register behind a closed gate keeps the bit it was loaded with.
The gate's latch is transparent while its clock is low, so ``scan_en``
falling there makes no glitch; its setup and hold against the capture edge
are timed at the gate's test enable. A lockup latch is open while its clock
is low and passes the last flop's captured bit to ``scan_out`` after the
capture edge; it holds no data of its own, and the first unload edge shifts
that bit into the copy to the north.

The hand-off views contain a description of the chains for pattern
generation (``qnt_scan_chains.json``). It gives each chain's ports, clock,
length and lockup latch, and the order and inversion of its cells, as the
routed layout has them, with the levels of ``scan_en`` and ``test_mode``
in ``shift`` and ``capture``. From release 1.4 it also lists the
flip-flops that a metal-only change uses off the chains, as non-scan cells
whose captured state pattern generation must treat as unknown. Its format
is given in the Alkanet-QNT integration notes, section Scan chain
description. A check (``make check-scan-chains``) traces every chain in
the routed netlist and compares it with the description. It fails on any
difference, on a register that is on no chain and is neither a tied-off
spare nor a listed non-scan cell, and on a spare flip-flop that is on a
chain.

The SRAMs are clocked by ``clk`` without a gate. Their enables, write
enables, addresses and data come from registers, so while the chains shift
and in the first capture cycle they read and write wherever the chain
contents point. This matters in four ways, and none breaks the chains.
Their read data depend on what earlier shifts wrote, which a pattern
generator does not model: treat all 1,536 SRAM output bits of a copy
(16 x 64 and 2 x 256) as unknown, and do not compare the bits that
registers capture from them. Logic that only the SRAM outputs reach, and
the SRAMs themselves, are therefore not tested by scan, and the design has
no memory self-test. The SRAM pins are timed in ``shift`` and ``capture``
as in ``func``, on the SRAMs' one typical view with the 10% derate, which
makes those figures estimates. And the contents of the candidate, level and
weight banks are lost: after any scan test, reset both domains, configure
every copy and load its weights again. The SRAMs' power while shifting has
not been measured.

The capture cycles run at the shift rate, so scan with this procedure
screens stuck-at faults; it does not screen delay faults of the 0.6734 ns
core paths.

Records and streams
-------------------

Every block and every skip transfer gets exactly one record, in the order the
blocks arrived. A record with ``res_coded`` = 1 is followed by one level
stream of the winner's levels, ``N*N/8`` beats in the input's raster order,
with ``lvl_first`` on the first beat and ``lvl_last`` on the last. A stream
sends one beat every cycle from its first beat to its last. Streams leave in
the order of their records (the k-th coded record pairs with the k-th
stream), and a stream's first beat comes at least one cycle after its
record. Records may lead their streams by up to seven coded records; the
eight level slots bound this. When the first beat of the k-th stream leaves,
at most the coded records up to the (k+7)-th have left (a record in the same
cycle counts as left). A record with ``res_coded`` = 0 or
``res_error`` = 1 has no stream.

Throughput and latency
----------------------

The candidate buffers are two sets, each holding one block. They are
written and read in alternate ``clk`` cycles, counted from the core's
release edge (the second rising edge of ``clk`` that samples ``rst_n``
high, section Clocks, resets and modes). Within a set a word may be read in
the cycle after it is written, and a set takes a new block once the read of
its previous block has ended.

For a block that finds no other block being read, the record leaves 23
cycles after the block's last read, and ``res_valid`` rises 32 cycles after
the edge that takes the block's last beat, or 33 when that edge lies an odd
number of cycles after the core's release edge, for every size and number of
candidates. A fetch of the block's weight matrix (see below) adds 4 cycles
to a 16x16 or 32x32 block, 4 (even edge) or 2 (odd edge) to an 8x8 block,
and none to a 4x4 block, whose fetch ends before its read needs it. The
latency at the ports is therefore 32 to 37 cycles (run 029, on releases 1.0
and 2.1).

The input accepts a beat every cycle for 32x32
blocks of up to four candidates, so the sustained rate is one 32x32 candidate
every 128 cycles. Smaller blocks may stall the input: a block's read is held
until the block's weight matrix is loaded, a level slot is free, and the
spacing rule below allows it, and the input waits while both sets are
taken.

In a steady run of equal blocks of K candidates of N beats each, with an
unchanged weight matrix, a block takes at most
max(K*N, 4 + K*N/2, (K*N + 26)/floor(8/K)) cycles, rounded up. The first
term is the input, the second the turnover of a candidate-buffer set, and
the third the eight level slots. A block takes K slots, so at most
floor(8/K) blocks hold slots at once, and a slot is held from its
candidate's first read to its block's record, K*N + 26 cycles for a block
that reads without waiting. With three candidates the slots run out within
a block: its third candidate waits for a slot while the first two hold
theirs. A run of 4x4 blocks of three candidates therefore takes 14 cycles a
block, its first beats 6 and 22 cycles apart in turn, within the bound of
16, and the 8x8 run of three candidates takes 24 against 25 (run 027). For
K = 1, 2 and 4 the third term equals K*(K*N + 26)/8.

The weight unit keeps two matrix buffers, which blocks and skip transfers
take in turn, in the order in which they arrive, and a core reset empties
both. A block fetches its matrix unless its buffer holds the matrix of the
same ``coef_size``, ``coef_comp`` and ``coef_list``, loaded from the bank
that the core reads, and no weight word has been written into that bank
since. A block that fetches waits in addition for its fetch, up to 6 cycles
for a 4x4 matrix and 9 for the others. So a run of blocks with no skip
transfer among them fetches in its first two blocks at most when the blocks
alternate between two matrices, and in every block when their matrices come
in pairs, or three in turn: with one candidate the latter takes 6 cycles a
4x4 block against 5 with one matrix, 10 an 8x8 block against 8, and 32 a
16x16 block in both (run 029).

The result record leaves at most 28 cycles after the block's last
candidate-buffer read, and an assertion in the RTL checks the bound. In the
RTL the chain from the SRAM read edge to the record edge is 23 cycles:

* read and distribution to the lanes, 3;
* lane and its sums, 10;
* sum over the lanes and cost, 6;
* selection, 3;
* record register, 1.

A block's read is held so that it ends at least four cycles after the
previous block's read ended, which keeps the decision loop inside the bound
for blocks of any size.

Worked examples
---------------

The reference model checks these (``model/qnt_model_check.sv``). Flat lists
have ``r`` = 4096.

.. list-table::
   :header-rows: 1

   * - Case
     - Inputs
     - Results
   * - Flat quantization
     - QP 22, intra, 32x32, ``c`` = 1000
     - ``ws`` 16384, ``qbits`` 19, level 31, ``e`` 64, ``e*e`` 4096
   * - Most negative coefficient
     - QP -12, 32x32, ``c`` = -32768
     - ``ws`` 26214, ``qbits`` 14, level -32768, ``e`` saturates to 32767
   * - Most positive coefficient
     - QP -12, 32x32, ``c`` = 32767
     - level 32767, ``e`` 32767
   * - Highest QP
     - QP 63 (VVC), 4x4 intra, ``c`` = 32767
     - ``qbits`` 29, level 1, ``e`` 31
   * - Highest QP, inter
     - QP 63, 32x32 inter, ``c`` = -32768
     - level -9, ``e`` -5
   * - Reciprocals
     - ``m`` = 32, 1, 255
     - ``r`` = 2048, 65535, 257
   * - Non-flat weight
     - QP 22, 32x32, ``c`` = 1000, ``r`` = 2048
     - level 15, ``e*e`` 25600
   * - Chroma mapping, HEVC table
     - Cb at 40 with offset +3; Cr at 40 with offset -12; Cb at 51 with
       offset +12
     - 37; 28; clipped to 57, gives 51
   * - Delta wrap
     - HEVC pred -12, q 51; pred 51, q -12; VVC pred -12, q 63
     - -1; +1; -1
   * - Delta bits
     - ``d`` = 0, 1, 4, 5, 6, 12, 37, -38
     - 1, 3, 6, 7, 9, 13, 17, 17
   * - Distortion
     - ``SE`` = 4096 at ``qp'`` 0, 37, 75
     - 6, 32254, 209715200
   * - Weight placement
     - 8x8 Cb inter (5, 3); 32x32 Y inter (31, 31); 32x32 Cr intra DC
     - word 23 entry 13; word 61 entry 15; word 62 entry 2
   * - Selection
     - 4x4 luma intra, flat weights, candidates at 22, 27, 37, pred 30,
       lambda 256, each with the coefficients 700, -603, -506, 409, -312,
       -215, 118, -21, 76, -173, 270, 367, -464, 561, 658, -755 in raster
       order
     - costs 429356 (``d`` -8, 11 bits), 1662377, 12642434 (uncoded);
       winner 0, ``res_dqp`` -8, ``res_qp`` 22
   * - QP prediction
     - HEVC, group 16, slice QP 30: (0,0) codes at 30, (16,0) at 40,
       (0,16) skipped, (16,16) coded
     - (0,16) has QP 35; (16,16) predicts 38
   * - VVC row start
     - above QP -12 available, winner 63
     - pred -12, ``res_dqp`` -1, ``res_qp`` 63
   * - Range refusals, release 1.1
     - HEVC: ``SLICE_QP`` 0x73 (-13), then 52. VVC: ``SLICE_QP`` 52, then
       ``CODEC`` 0. ``CHROMA_OFFSET`` 0x0D0C. ``CHROMA_TABLE`` word 0x52
       written with 0xF33E3D3C
     - refused, refused; taken, refused; refused (Cr is 13); refused (the
       entry in bits 30:24 is -13)

Floorplan
---------

The floorplan follows the data flow. Coefficients enter on the west edge,
pass through the candidate buffers and the lanes, and leave as levels on the
east edge. The SRAMs stand in one row along the south edge and one along the
north edge, and the logic fills the band between them. The flow scripts find
every macro and port by query and place them as described here, and the
floorplan check holds the placed design to it.

Die size
~~~~~~~~

The die is sized from the synthesized netlist for 62% utilization at the
start, 1.6 times as wide as it is tall. The floorplan script counts every
flop as the scan flop that replaces it and adds an estimate of the taps.

.. list-table:: Area at the floorplan (run 004, netlist of 70,593 cells)
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells, flops counted as scan flops
     - 12,152.7
   * - SRAMs, 16 ``fakeram_256x64`` of 16.72 x 42.0 um and 2
       ``fakeram7_64x256`` of 33.25 x 46.8 um
     - 14,348.0
   * - Taps, estimated
     - about 256
   * - Total
     - 26,757

The core must therefore hold 26,757 / 0.62 = 43,160 um2. With a margin of
1.08 um round the core and the 1.6 to 1 outline, the height rounds to 607
rows of 0.27 um, which gives the sizes below. Run 002 gave the same die
within 0.06 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 265.572 x 166.050 um (1.599 to 1)
   * - Core
     - 263.412 x 163.890 um, 607 rows
   * - Macros
     - 33.2% of the core
   * - Utilization
     - 61.8% at the start, 62.36% placed (run 004)
   * - Instances placed
     - 83,009, with 77,088 logic cells (run 004)

Macro rows
~~~~~~~~~~

Each SRAM has its pins on one short edge, the west edge in R0. The two
macros of a slice (set 0 and set 1) stand as a pair in MY and R0, so that
their pins face a shared channel of 10.8 um, and the weight bank turns its
pins to the gap west of it. The north row mirrors the south row top to
bottom.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
     - Orientation
   * - South, on the core's south edge
     - candidate slices 0 and 1, weight bank 0, level slices 0 and 1
     - pairs MY and R0, bank R0
   * - North, on the core's north edge
     - candidate slices 2 and 3, weight bank 1, level slices 2 and 3
     - pairs R180 and MX, bank MX

A pair is 16.72 + 10.8 + 16.72 = 44.24 um wide. The candidate pairs start at
the west core edge (x = 1.08 um) and end at 1.08 + 2 x 44.24 = 89.56 um, and
the level pairs end at the east core edge (264.49 um) and start at
264.49 - 88.48 = 176.01 um. The weight bank, 33.25 um wide, is centred in the
86.45 um left between them, which leaves (86.45 - 33.25) / 2 = 26.6 um on
each side. Every macro has a halo of 1.08 um, in which no rows remain, so a
pair channel keeps 8.64 um of rows for the registers at the macro pins.

The candidate rows are 42.0 um tall and the banks 46.8 um, so the band
between the rows is 164.97 - 43.08 = 79.89 um tall, and 70.29 um beside the
banks. Lanes 0 to 3 read slices 0 and 1, and lanes 4 to 7 read slices 2 and
3. Placement without guides puts lanes 0 to 3 in the band above the south
row and lanes 4 to 7 below the north row, and the cost unit, selection, the
ring node and the control in the middle of the band (run 004). Routes cross
the macros on M5 to M7, because the SRAMs block M1 to M4 only.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Order
   * - West
     - ``coef_*``, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
       (187 pins)
     - M4 in the band, M6 beside the macro rows
     - ``coef_data`` bit 0 southmost, bits 63:0 below ``clk`` and 127:64
       above it, the sideband between them, ``clk`` at 83.0 um
   * - East
     - ``lvl_*``, ``res_*`` (150 pins)
     - M4 in the band, M6 beside the macro rows
     - ``lvl_data`` bit 0 southmost, the record and stream controls in
       the middle
   * - South
     - ``ring_in_*``, ``scan_in*``, ``scan_en``, ``test_mode`` (68 pins)
     - M5
     - in the two gaps beside weight bank 0, 0.66 um apart
   * - North
     - ``ring_out_*``, ``scan_out*``, ``scan_en_out``, ``test_mode_out``
       (68 pins)
     - M5
     - each at the x of its south partner

Pins beside a macro row take M6, because the macro blocks M4 at the edge.
Every pin is moved clear of the power straps of its layer. Signals are
routed on M2 to M7 and clocks on M4 to M7. M1 holds only the cell pins and
the rails.

Taps
~~~~

Taps stand every 25 um in each row, against sign-off's limit of 30 um from
any well. The stock tap command places a tap cell as the end cap of every
row, so every row in a pair channel has a tap at each end and no cell there
is more than 4.4 um from one. The command may leave rows under 14 um without
inner taps, so a script adds taps to any stretch longer than twice the tap
distance without one. In run 004 the script added none, the farthest well
lies 12.47 um from a tap, and the early sign-off tap rule passes on the
placed layout.

Power grid
----------

The grid carries the supply from the M9 straps, which are the macro's
supply pins, down to the rails of every row and to the M4 supply stripes of
every SRAM.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch for each net (um)
   * - M1, M2
     - rails on every row boundary, nets alternating
     - 0.018
     - 0.54
   * - M5
     - vertical straps
     - 0.120
     - 5.4
   * - M6
     - horizontal straps
     - 0.288
     - 10.8
   * - M7
     - vertical straps
     - 0.544
     - 14.4
   * - M8
     - horizontal straps
     - 1.600
     - 14.4
   * - M9
     - vertical straps, full die height, supply pins
     - 1.200
     - 7.2
   * - M5 over each SRAM
     - macro grid
     - 0.120
     - 2.16
   * - M6 over each SRAM
     - macro grid
     - 0.288
     - 5.4

The rails reach M5 through stacked vias. The vias from M6 to M7 and from M8
to M9 use a wider cut pitch (0.078 and 0.114 um) than the grid generator
picks, because sign-off's via spacing rules fail otherwise. The kit gives M8
and M9 no sheet resistance, so the flow sets one, or drop analysis cannot
run.

Every pitch is 14.4 um or less, inside the 20 um that the Alkanet-QNT
design review asks for (row DR-24). The first M9 strap lies 1.8 um from the west die edge, not from
the core, so every copy has its straps at the same x and a column continues
them across the seam. The M9 straps of the two nets alternate every 3.6 um,
73 in all, so a 16.72 um SRAM is crossed by at least four, two of each net.
The macro grid ties each SRAM's M4 stripes every 2.16 um, so that no stripe
is fed from one end only.

The static drop must stay within 2% of 0.63 V, which is 12.6 mV, on each
rail at SS. Sign-off adds 2.0 mW to the power that each SRAM's Liberty model
gives, which is about 4.1 mW while it is clocked (Alkanet-QNT design
review, row DR-19), so size the grid for
6.1 mW an SRAM (9.7 mA at 0.63 V). The chip's grid down to the M9 straps has
its own drop, and the two add, so the chip must fit its drop into what the
macro's own result leaves of the 12.6 mV.

The M5 straps stand 5.4 um apart for each net, so that no rail runs more
than 2.7 um to a via stack. At 10.8 um the drop reached 2.79% on VDD (run
009), in short rail pieces next to the clock buffers and the SRAM edges that
were fed from one end only. The drop figures stand in the README.

Clocking
--------

``clk`` enters at the mid-west pin, in the band between the macro rows, so
its trunk reaches both lane bands without crossing a row. The tree uses
SLVT buffers and clock gates, with one level of gates. The SRAM clock
pins are scheduled about 30 ps early, one buffer ahead of the register
leaves, which gives the SRAM read stage its margin and covers most of the
SRAMs' 50 ps hold at FF. Insertion delay must stay at or below 380 ps and
skew at or below 60 ps at SS, at the registers and the SRAM clock pins,
measured after routing with the 5% derate. ``ring_clk`` has its own tree
from its west pin and is not balanced with ``clk``.

The SLVT share must stay at or below 25% of the cells. Setup repair takes
no SLVT cells, so that the tree and the repairs after it have room, except
in the last setup pass of the ECO on the routed layout, where the few paths
left short gain more from a faster flavor than from sizing. The
routed macro of run 012 has 5.6% SLVT cells, an insertion delay of 218.1 ps
at most and a skew of 26.7 ps, with the SRAM clock pins 8 to 17 ps ahead
of the mean.

``scan_en_out`` is driven straight from the ``scan_en`` port, ahead of the
enable tree, and ``test_mode_out`` from ``test_mode``, so that each passes
through a copy within its share of the capture budget at SS (see Port
budgets). From release 1.3 on the pass-through check holds both to that
share, where it allowed 0.4 ns before. It times them on the routed
parasitics with the 5% derate and with the port driver and load that the
integration notes give (section Port budgets). It measured 177.8 and
97.3 ps in run 012, 170.8 and 97.3 ps in run 018, and 170.9 and 97.3 ps
on release 1.3 in run 019. Run with a limit of 150 ps, the check fails on
``scan_en_out`` alone (``make check-pass-through-fault``).

Crossing paths
~~~~~~~~~~~~~~

Paths between ``clk`` and ``ring_clk`` end only at two-flop synchronizers
or at held data that the handshake keeps stable (see The crossing). The
constraints bound each such path to one core period, 673.4 ps, without
clock latency, and drop hold between the clocks, because the synchronizers
and the handshake tolerate any arrival.

Port budgets
~~~~~~~~~~~~

A budget is the part of the period that the chip takes outside the macro,
counted from the mean arrival of the clock at the macro's registers. The
rest, less the 20 ps setup uncertainty, is left inside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Left inside
   * - ``coef_*`` inputs
     - 270 ps
     - 673.4 - 270 - 20 = 383.4 ps
   * - ``coef_ready``
     - 300 ps
     - 673.4 - 300 - 20 = 353.4 ps
   * - ``res_*``, ``lvl_*``
     - 335 ps
     - 673.4 - 335 - 20 = 318.4 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 1.6 ns
     - 4000 - 1600 - 20 = 2380 ps

Sign-off holds every port register within 5% of the core period of the mean
arrival, which is 33.7 ps. An east output register that is clocked that late
keeps 318.4 - 33.7 = 284.7 ps to the pin, and about 170 ps after its own
clock-to-output (Alkanet-QNT design review, row DR-27). Every port register on ``clk`` is
therefore placed next to its pin, with nothing after an output register but
the reset gate of ``coef_ready``, ``res_valid`` and ``lvl_valid``.
``ring_out_*`` leaves the ring output register, so the packet logic has the
whole 4.0 ns period between the two ring registers, and each ring port's
budget is a register's clock-to-output or setup and hold. Across the seam of
two abutted copies a ring path runs from one copy's output register to the
next copy's input register, which the two-copy timing run checks (see the
Alkanet-QNT integration notes, section Abutment).

In ``shift`` and ``capture`` both clocks run at 5.0 ns, and the same
budgets apply to the ports above and to ``scan_in*`` and ``scan_out*``
(1.6 ns on the clock of each chain). ``capture`` adds budgets for the
inputs that only it times. They are given for one copy and hold at every
copy of the column of eight. An input that reaches registers of both
clocks meets its budget against each clock's mean arrival at the copy,
because the chip does not balance ``clk`` with ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - Port
     - Budget
     - Clock
     - Derivation
   * - ``scan_en``
     - 0 to 3.35 ns
     - ``clk`` and ``ring_clk``
     - The tester changes ``scan_en`` no earlier than the clock edge, and
       the chip brings it to the southmost copy within 1.6 ns, the share of
       the scan ports; that 1.6 ns includes the skew of either clock
       between the southmost and the northmost copy. Each copy passes it
       north within 0.25 ns, so the
       northmost copy, seven copies on, sees it by 1.6 + 7 x 0.25 =
       3.35 ns. Copies further north see it only later, so the earliest
       change, at 0, is the southmost copy's. This leaves
       5000 - 3350 - 20 = 1630 ps for the enable tree to every scan enable
       of both clocks.
   * - ``scan_en_out``
     - 1.4 ns
     - ``clk``
     - 5.0 - 3.35 - 0.25 ns, so that a copy's pass-through keeps to its
       0.25 ns share less the uncertainty and the clocks' on-chip variation.
   * - ``rst_n``
     - 0 to 1.6 ns
     - ``clk`` and ``ring_clk``
     - Each copy takes its resets from the chip, not from its neighbour, so
       the column adds nothing to the 1.6 ns of the scan ports. In
       ``capture`` the core reset pin also reaches the ring's synchronizer
       of the core reset.
   * - ``ring_rst_n``
     - 0 to 1.6 ns
     - ``ring_clk``
     - As for ``rst_n``.
   * - ``test_mode``
     - none
     - none
     - Held at 1 in ``shift`` and ``capture``, and untimed in every mode.
       It changes only while both resets are asserted and ``scan_en`` is 0,
       and the tester waits 20 ns before the next edge (section Scan test).
       The pass-through check measures ``test_mode_out`` against its
       0.25 ns share.

The ring inputs have a minimum input delay of -60 ps: they are held for
data that changes 60 ps before the mean ``ring_clk`` arrival. The south
neighbour's output register stands at the seam, so this is the ``ring_clk``
skew that the chip may spend between neighbouring copies (design review,
row RR-2).

The record's latency chain of 23 cycles (see Throughput and latency) leaves
5 cycles of the 28-cycle bound.

Timing exceptions
~~~~~~~~~~~~~~~~~

The table lists every exception of the three sign-off modes, ``func``,
``shift`` and ``capture``. All three read the port budgets of the shared
port constraints; ``func`` and ``shift`` also read the shared crossing and
reset bounds, and each such line counts once. Release 1.0 is signed off in
``func`` and ``shift`` only. Endpoints are those of the routed layout of
release 1.2, counted by ``make report-exceptions`` as sign-off counts them:
setup and hold endpoints of each path exception together, added up over
the modes. Case analysis counts as an exception but adds no endpoints, so
its row gives the timing endpoints behind the held pins instead.

.. list-table::
   :header-rows: 1
   :widths: 26 8 18 22 26

   * - Exception
     - Mode
     - Endpoints
     - Reason
     - Proof or assertion
   * - ``set_case_analysis 0`` on ``scan_en``
     - func
     - none counted. It holds 17,933: the scan enables of every
       scan flop and clock gate, and ``scan_en_out``.
     - Every scan mux and clock gate test enable passes functional data only.
     - The routed netlist is proved equal to the RTL with ``scan_en`` at 0
       (``make equiv-route``). Every functional testbench run fails if
       ``scan_en`` leaves 0.
   * - ``set_case_analysis 0`` on ``test_mode``
     - func
     - none counted. It holds 3,077 register inputs, clock gate
       enables and outputs behind the reset selects.
     - Both resets go through their synchronizers, as in operation.
     - Every functional testbench run fails if ``test_mode`` leaves 0.
   * - ``set_false_path -from`` the scan inputs
     - func
     - 17, the scan input of the first flop of each chain
     - With ``scan_en`` at 0 no flop takes its scan input.
     - Inside one clock. The routed netlist's proof keeps the scan inputs
       free, and every testbench run toggles all scan inputs.
   * - ``set_false_path -to`` the scan outputs
     - func
     - 17, the scan outputs, each driven by a lockup latch
     - A scan output feeds only the scan input of the copy to the north,
       which takes nothing while ``scan_en`` is 0.
     - Inside one clock. The proof and the toggled scan inputs of the row
       above hold for the copy that receives the output.
   * - ``set_max_delay 673.4`` from ``clk`` to ``ring_clk``
     - func, shift
     - 4 in ``func`` and 3 in ``shift``: the first stages of the ring's synchronizers (acknowledge,
       ``cfg_taken``, core bank, core reset; the core reset is constant in
       shift)
     - The clocks are asynchronous, and one core period is the crossing
       limit.
     - Between clocks. Sign-off's crossing check passes them as
       synchronizers.
   * - ``set_false_path -hold`` from ``clk`` to ``ring_clk``
     - func, shift
     - 4 in ``func`` and 3 in ``shift``, as the bound above
     - The synchronizers tolerate any arrival.
     - Between clocks, as above.
   * - ``set_max_delay 673.4`` from ``ring_clk`` to ``clk``
     - func, shift
     - 848 in each mode: the request synchronizer and the registers and gate enables
       that take the held transfer
     - The clocks are asynchronous, and one core period is the crossing
       limit.
     - Between clocks. Sign-off's crossing check passes one synchronizer
       and the rest as qualified crossings (see The crossing).
   * - ``set_false_path -hold`` from ``ring_clk`` to ``clk``
     - func, shift
     - 848 in each mode, as the bound above
     - The handshake tolerates any arrival.
     - Between clocks, as above.
   * - ``set_max_delay 673.4`` from ``rst_n`` to the registers
     - func (none in shift)
     - 1, the first stage of the core reset synchronizer
     - The reset pin is asynchronous, and one core period is the limit for
       asynchronous inputs.
     - Reset path. Sign-off's crossing check passes ``rst_n`` as a reset
       sampled only by its synchronizer; the ``core_reset`` run resets the
       core alone in mid-traffic.
   * - ``set_false_path -hold`` from ``rst_n`` to the registers
     - func (none in shift)
     - 1, as sign-off counts it, with no hold check behind it, because
       ``rst_n`` has no input delay
     - The reset pin is asynchronous to both clocks.
     - As for the bound above.
   * - ``set_max_delay 673.4`` from ``ring_rst_n`` to the registers
     - func (none in shift)
     - 1, the first stage of the ring reset synchronizer
     - As for ``rst_n``.
     - As for ``rst_n``; the ``ring_reset`` run resets the ring alone in
       mid-traffic.
   * - ``set_false_path -hold`` from ``ring_rst_n`` to the registers
     - func (none in shift)
     - 1, with no hold check behind it
     - As for ``rst_n``.
     - As for ``rst_n``.
   * - ``set_case_analysis 1`` on ``scan_en``
     - shift
     - none counted. It holds 17,933, as in ``func``.
     - Every scan mux selects its chain and every clock gate is open.
     - The scan shift simulation of the routed netlist shifts every chain
       with ``scan_en`` at 1.
   * - ``set_case_analysis 1`` on ``test_mode``
     - shift
     - none counted. It holds 3,077, as in ``func``.
     - The reset pins bypass their synchronizers, as the tester drives them.
     - The scan shift simulation runs with ``test_mode`` at 1.
   * - ``set_case_analysis 1`` on ``rst_n`` and ``ring_rst_n``
     - shift
     - none counted. It holds 3,078 register inputs, clock gate
       enables and outputs.
     - The test procedure keeps both resets released while the chains shift
       (see the Alkanet-QNT integration notes, section Scan and test). Held at
       0, the timer would stop the clock behind the gates that a reset
       closes, although ``scan_en`` keeps them open.
     - The scan shift simulation shifts with both resets released.
   * - ``set_case_analysis 1`` on ``test_mode``
     - capture
     - none counted. It holds 3,077, as in ``func``.
     - The reset pins bypass their synchronizers, as the tester drives them
       (section Scan test).
     - The scan capture simulation captures with ``test_mode`` at 1, with
       and without the resets asserted.
   * - ``set_multicycle_path -hold 1`` from the ring's crossing registers
       to ``clk``
     - capture
     - 848, the request synchronizer and the registers and gate enables
       that take the held transfer
     - ``clk`` captures only in the first capture cycle, so the ``ring_clk``
       edge that launches at the same time is the last load edge, at which
       ``scan_en`` is still 1 and these registers take their scan inputs.
       Hold is checked against the ``clk`` edge one period earlier, and
       setup keeps the one period.
     - Between clocks. The capture procedure (section Scan test) never
       pulses both clocks in one cycle with ``scan_en`` at 0, which the
       scan capture simulation asserts.
   * - ``set_multicycle_path -hold 1`` from the core's crossing registers
       to ``ring_clk``
     - capture
     - 3, the first stages of the ring's synchronizers of the acknowledge,
       ``cfg_taken`` and the core bank (the core reset's synchronizer
       takes the reset pin in ``capture``)
     - ``ring_clk`` captures only in the second capture cycle, one period
       after ``clk``. Hold is checked against the ``ring_clk`` edge one
       period earlier, the last load edge.
     - As above.

In all, 18 exceptions cover 4,295 endpoints (1,742 in ``func``, 1,702 in
``shift``, 851 in ``capture``). ``capture`` times ``scan_en`` at every scan
mux and clock gate test enable and the reset pins through the bypass (see
Port budgets); ``test_mode`` is constant in every mode, so its paths to the
reset selects are checked only by the pass-through check, to its north
output. The crossing check judges the structure of
the configuration transfer, not whether its held data stays still. That is
asserted by the testbench's own runs (``make bench``, and ``make eco-bench``
for release 1.1), which bind a check to the ring node and the configuration
receiver and stop at any change of the held data from the rise of the
request to the fall of the acknowledge. Sign-off's testbench runs may not
reach inside the design, so they build without it, and the gate-level runs
have no such check.

Release 1.1 ECO
---------------

Release 1.1 is built as a functional ECO on release 1.0's routed layout,
so that 1.0 keeps its database and 1.1 changes no placed cell. The RTL,
model and testbench changes are one patch (``eco/release_1_1.patch``),
which ``make eco-src`` applies to a copy under ``build/eco/src``. The
patched RTL is synthesized on its own, and sign-off proves the ECO's
netlist against that synthesis.

The ring already refuses every write to an unlisted address. The ECO
reuses that path rather than the refusal logic, whose gates synthesis
merged with the address decode and gave no names. A write out of range
makes the decode see address bit 5 as 1, which moves ``CODEC``,
``SLICE_QP``, ``CHROMA_OFFSET`` and ``CHROMA_TABLE`` to unlisted addresses
(0x25, 0x27, 0x28 and 0x60 to 0x7F). ``ERRORS``, ``WEIGHT_DATA`` and every
read keep their addresses, and the packet that leaves the copy keeps its own
address bits, because the forwarding register and the scan chain keep the
input register's true output.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Gates
     - Cells
     - Inputs
   * - Address decode of the four registers
     - 10
     - ``in_data[39:32]``
   * - ``SLICE_QP`` range under each codec
     - 4
     - ``in_data[6:2]``, ``codec_reg``
   * - ``CODEC`` write against the held ``SLICE_QP``
     - 2
     - ``in_data[0]``, ``slice_qp_reg[6:2]``
   * - ``CHROMA_OFFSET`` fields
     - 9
     - ``in_data[4:0]``, ``in_data[12:8]``
   * - ``CHROMA_TABLE`` entries
     - 9
     - ``in_data[6:2]`` and the same bits of the other three entries
   * - Refusal of a write out of range
     - 6
     - the terms above, ``in_data[42]``
   * - Gate on address bit 5 at the decode
     - 1
     - the decode's own copy of bit 5

The script (``eco/eco.tcl``) finds the registers by the names that synthesis
kept, follows address bit 5 from its register through inverters and
buffers, and moves every load but the forwarding register and the scan
input behind the new gate. It takes out the fill near the new cells, locks
every other cell, places the 41 new cells in free sites next to their pins,
routes the nets that gained or lost a pin, puts back the fill that still
fits, and fills the rest of the gaps. The ECO's sign-off configuration
(``signoff/qnt_eco.toml``) takes release 1.0's routed DEF as its start and
keeps its ports, pins, pin order, outline, clock tree and placement. Its
targets come from this plan: 41 cells added, none removed or moved, and 85
nets routed again (the 44 existing nets that gain or lose a pin and the 41
new ones).

Release 1.2 ECO
---------------

Release 1.2 signs off release 1.1's layout in a third mode, ``capture``
(section Scan test). Timed in ``capture`` as it stood (run 015), release
1.1 missed hold at three kinds of endpoint. The crossings from ``ring_clk``
to ``clk`` missed at TT and FF (685 endpoints at FF, worst -22.2 ps) only
because the first draft of the capture constraints checked their hold at
the shared edge, which the procedure never pulses; the constraints now
state the procedure (section Timing exceptions). The other two were real:

* One scan enable, of ``g_lane[0].u_lane.product_high_2[21]``, hangs on the
  ``scan_en`` port's own net, which a repair of the flow had split, so that
  it sees the tester's change ahead of every other enable: hold -18.4 ps at
  SS, and sign-off's port buffer rule failed, because ``scan_en`` switches
  in ``capture``.
* The first stage of the ring reset synchronizer sits next to its pin:
  hold -8.8 ps at FF for ``ring_rst_n``, which ``capture`` times as data.
  The core reset's first stage kept +4.0 ps at FF.

The second ECO (``eco/eco_1_2.tcl``) works on release 1.1's routed
database. It puts a hold cell in front of each of the three pins, the
scan enable and the two first stages, places each at its load, sizes it
from ``HB1xp67`` up to the smallest that gives 20 ps of hold at SS and FF
on the start's extraction (``HB4xp67`` for the scan enable and the core
reset, ``HB3xp67`` for the ring reset, with ``scan_en`` and ``rst_n``
timed against both clocks), and routes the six nets that it touched, with
every other cell locked and the fill around the new cells taken out and
put back. Its functional effect is none: the proof of its netlist against
the patched RTL is release 1.1's. Its configuration
(``signoff/qnt_1_2.toml``) takes release 1.1's routed DEF as its start and
keeps its ports, pins, pin order, outline, clock tree and placement. Its
targets come from this plan: 3 cells added, none removed or moved, and 6
nets routed again (the ``scan_en`` port's net and the two reset pins'
buffered nets, each losing a load, and the three new nets).

Run 018, the release run, met them: 3 cells added, none removed, moved or
resized, 6 nets routed again, 0 router violations. ``func`` and ``shift``
keep release 1.1's figures within 0.2 ps (setup at SS +17.2 and +354.2 ps,
hold at FF +14.2 ps). ``capture`` has setup +61.1, +109.9 and +135.4 ps at
SS, TT and FF, at ``scan_en_out``, and hold +34.0, +21.3 and +14.0 ps; the
FF figure is the scan enable behind the new hold cell. At the reset pins'
first stages, hold at FF is +32.9 ps (``rst_n``) and +25.1 ps
(``ring_rst_n``).

Release 1.3 ECO
---------------

Release 1.3 is built as a third ECO (``eco/eco_1_3.tcl``) on release 1.2's
routed database. Release 1.2 has no RTL patch of its own, so release 1.1's
patch and ``eco/release_1_3.patch`` are applied to a copy of the RTL, model
and testbench. The ECO adds the revision field of ``ID`` (section Revision
field) and the spare groups of the next section, and changes nothing else.

In release 1.2's layout a read of ``ID`` loads 0x514E5401 into the ring
output register. The ECO therefore puts a select in front of the D pin of
each of ``u_ring.out_data_q[7:0]``, the low byte of that register. Each
select is an ``AO22x1`` that passes the revision bit on a read of ``ID``
and the old data otherwise, with one inverter shared by all eight. A read
of ``ID`` is decoded from the packet register: ``in_valid`` is 1, bits
47:41 and 39:32 are 0 (hop count 0, unicast, a read, not executed, address
0x00), and the ring reset is released. The error bit is left out, because a
read that arrives with it set still executes.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Cells
     - Count
     - Inputs
   * - Decode of a read of ``ID`` (three ``AND5x1``, a ``NOR2xp33`` and
       an ``AND4x1``)
     - 5
     - inverted outputs of ``in_data[47:41]``, ``in_data[39:32]`` and
       ``in_valid``, the ring reset
   * - Inverter of the selects
     - 1
     - the decode
   * - Selects (``AO22x1``)
     - 8
     - the decode and its inverse, the revision bit, the old D of
       ``out_data_q[b]``
   * - Tie pairs (``TIEHIx1`` and ``TIELOx1``)
     - 16
     - none

The new logic cells are named ``eco13_*``, and the tie pairs keep their
RTL names. Each select stands at its register and each tie pair next to its
select, in free sites, with the fill there taken out and no start cell
moved. The configuration (``signoff/qnt_1_3.toml``) takes release 1.2's
routed DEF as its start and keeps its ports, pins, pin order, outline,
clock tree and placement. Its targets come from this plan and the spare
groups. The ECO adds 795 cells, the 30 above and 765 spare cells, and the
configuration holds the 787 of them that have a signal net, because
sign-off counts only those. None is removed or moved, and 148 nets are
routed again. These are the 73 new nets, the 25 that gain or lose a pin,
and 50 nets beside the spare groups whose wires the router takes up and
routes again to reach the new pins (run 019).

Two proofs cover the function. Sign-off proves the routed netlist against
the synthesis of the patched copy, register by register, and
``make eco13-equiv`` proves it against the patched RTL, with the registers
paired by function. The unused spare flip-flops drive nothing, so no
output of either proof depends on them. Sign-off's proof passed in runs 019
and 020, and the project's proof found release 1.3's routed netlist
EQUIVALENT in CI on commit 40dfe75, the commit of run 020.

The testbench also runs on the routed netlist
(``make eco13-bench-netlist``), with the kit's cell models and no delays,
so it checks function, not timing. The kit has models of its RVT cells
only, and the L and SL cells are simulated on them. The held-data check
binds inside the design and is not built for a flat netlist. Every test
reads ``ID`` after reset. In runs 019 and 020 the target's test,
``malformed``, passed on release 1.3's routed netlist and read 0x514E5413,
and all eleven tests passed on the netlist of an earlier trial of the ECO
(run 019). The target's fault case, the same testbench on release 1.2's
netlist, failed on its two reads of ``ID`` alone, as it must.

Spare cells and metal-only changes
----------------------------------

Release 1.3 places groups of unused cells across the logic, so that a later
functional fix can be made by a change of metal alone. Such a change keeps
every cell in its place and redraws only wires and vias (see Metal-only
changes below), so a respin needs new masks only above the cells. Every
group holds the same cells, and the groups are spread so that every
register has one within reach.

Group
~~~~~

A group holds 15 cells, one tie cell and 14 spares, all of the RVT flavor
(``*_ASAP7_75t_R``). The mix follows what the ECOs so far needed. Release
1.1's 41 gates were AND, OR, NAND and NOR terms of two to five inputs,
``AOI211xp5`` range checks and inverters. Release 1.2 needed hold cells,
``HB4xp67`` twice and ``HB3xp67`` once, and release 1.3's select is an
``AO22x1`` with an inverter. A functional fix commonly adds a missed term
to a decode, inverts a condition, selects between two values, or adds a
pipeline stage or a state bit, and a timing fix buffers a long net or
repairs hold.

.. list-table::
   :header-rows: 1
   :widths: 32 14 8 46

   * - Cells
     - Cell
     - Count
     - Use
   * - ``spare_gNN_tie``
     - ``TIELOx1``
     - 1
     - holds every input of the group at 0
   * - ``spare_gNN_inv0``, ``spare_gNN_inv1``
     - ``INVx1``
     - 2
     - inverts a condition, or the select of the multiplexer
   * - ``spare_gNN_nand0``, ``spare_gNN_nand1``
     - ``NAND2xp5``
     - 2
     - AND and OR terms, with the inverters
   * - ``spare_gNN_nor0``, ``spare_gNN_nor1``
     - ``NOR2x1``
     - 2
     - AND and OR terms, with the inverters
   * - ``spare_gNN_aoi``
     - ``AOI21xp5``
     - 1
     - a term and its qualifier in one cell
   * - ``spare_gNN_oai``
     - ``OAI21xp5``
     - 1
     - the same in the other polarity
   * - ``spare_gNN_xor``
     - ``XOR2xp5``
     - 1
     - a compare bit, or an inversion under control
   * - ``spare_gNN_mux``
     - ``AO22x1``
     - 1
     - a 2:1 multiplexer with one of the group's inverters on its select,
       because the kit has no multiplexer cell
   * - ``spare_gNN_buf``
     - ``BUFx4``
     - 1
     - drives a long or heavily loaded net
   * - ``spare_gNN_hold``
     - ``HB4xp67``
     - 1
     - hold repair
   * - ``spare_gNN_ff0``, ``spare_gNN_ff1``
     - ``SDFHx1``
     - 2
     - a pipeline stage or a state bit

NN is the group's number in two digits from 00, and the group's tie net is
``spare_gNN_tie_net``. The twelve gates of a group, the buffer and hold cell
included, serve a fix of a few gates. A fix of release 1.1's size would take
the gates of several groups and is not planned as a metal-only change. A
spare keeps its name when a fix uses it, so the spare list of the hand-off
views (Alkanet-QNT integration notes, section Spare cells and metal-only
changes) stays a map of the layout.

Ties and open outputs
~~~~~~~~~~~~~~~~~~~~~

Every input pin of a group, the flip-flops' D, SI, SE and CLK included, is
on the group's own tie net, 32 pins on one ``TIELOx1``. No input floats,
because a floating gate leaks and leaves its output unknown. The inputs are
tied through a cell rather than to the rail, so that each tie is a routed
wire above M1, and a fix frees an input by removing that wire. The rest of
the tie net must stay connected, which LVS of the change shows. No tie net
leaves its group, so a cut in one group never leaves an input of another
floating, and a fix never takes a constant from a spare tie net. Where a
fix uses a gate as a smaller one (an ``OAI21xp5`` or a ``NAND2xp5`` as a
NAND2 or an inverter, an ``AO22x1`` as an OR), the inputs that it does not
need join one that it uses, and no input of a used cell stays on the tie
net. Every output pin is open, with no net, so an unused spare drives
nothing and a fix that uses it has no wire to take off its output.

The tie nets pass sign-off's fanout, capacitance and slew checks in run
019. The ECO runs no repair on them, and a later change
must not buffer or split one, because the group would then have a second
tie net.

Spare flip-flops
~~~~~~~~~~~~~~~~

The CLK pin of an unused spare flip-flop is tied low, so the flip-flop is
no sink of either clock tree. The unused spares leave the trees with
release 1.2's load, skew and clock power, and sign-off's frozen check
keeps the clock tree. Release 1.4 adds eight sinks to the ``ring_clk``
tree, the flip-flops of ``ERROR_ADDR`` (see Release 1.4 ECO). SE and SI of
an unused spare flip-flop are tied low too, and no spare flip-flop is on a
scan chain, so the chains stay release 1.2's. Their description is release
1.2's but for the non-scan cells that it lists from release 1.4 (section
Scan test). With its clock and D constant, an unused spare flip-flop is no
timing endpoint in any mode, and sign-off passes its constrained and
clocks checks with the 102 unclocked spare flip-flops in run 019.

An unused spare has no function, so its faults count as unused, not as
untestable. A spare gate that a fix uses is tested by scan like any other
gate, unless a non-scan flip-flop of the fix stands between it and every
chain. In release 1.4 the cells and pins that scan cannot test are these:

* the eight flip-flops of ``ERROR_ADDR`` and their eight ``INVx1``;
* the four ``BUFx4`` that drive only SI nets (``spare_g03_buf``,
  ``spare_g12_buf``, ``spare_g34_buf`` and ``spare_g48_buf``);
* the register-bit inputs of the eight read gates, B2 of each ``AO22x1``
  and A2 of each ``AOI21xp5``.

No fault count was made for them, because the project has no pattern
generator.

A fix that uses a spare flip-flop drives its D from the fix's logic and
follows these rules.

* Clock. CLK takes a leaf net of the clock that the new stage needs, behind
  the clock gate that it needs, where that net runs within D_MAX of the
  group. The new wire is routed on the clock layers (section Pins and
  layers). The change runs the clock-tree check again against the
  insertion and skew limits of section Clocking, writes the models'
  insertion figures again and runs the boundary check. Its frozen table
  names the flip-flop as an exception to the clock tree, with the reason
  (see Metal-only changes).
* Reset. Like every register of the design, the flip-flop has no reset
  pin. It takes a reset gate on D with its domain's reset, made of a spare
  gate, unless its output reaches the outputs only through a gate that a
  register cleared by the same reset holds closed. The gate
  acts only while the flip-flop's clock runs during the reset, so the
  flip-flop must not sit behind a clock gate that the reset closes. Both
  clocks run while a reset is asserted (section Clocks, resets and modes).
* Hold. A group has one hold cell. A new stage that needs more takes the
  ``HB4xp67`` of other groups within reach.
* Scan. The flip-flop either stays off the chains or is spliced by metal
  into a chain. Off the chains it either keeps SE and SI tied, or uses its
  scan multiplexer as a load multiplexer, with SE as the load enable, SI
  as the new value and D as the held value through a spare inverter, as
  release 1.4 does. In both cases it is a non-scan cell that ``scan_en``
  does not reach, so pattern generation must treat its value as unknown
  and cannot observe its D. Its SE net is not ``scan_en``, so sign-off no
  longer takes ``shift`` as a mode that only shifts the chains and
  searches it for crossings as well (see Release 1.4 ECO, section
  Sign-off).
* Proof. The flip-flop keeps the spare's name, so the proof of the change
  needs a map from the new RTL register to that name.

A splice is made only between two flip-flops on the same leaf clock net as
the spare, because a flip-flop on another branch would need a lockup latch,
and the groups have none. The spare's SI takes the net that fed the next
flip-flop's SI, that SI moves to the spare's QN, and the spare's SE joins
the scan enable. Because the spare inverts, the cells after it load
inverted, and the cells before it unload inverted. The chain of each copy
grows by one and changes its inversion from ``scan_in`` to ``scan_out``.
In a column of eight the copies' chains run in series, so cells of the
copies further north change polarity as well, by the rule that the
integration notes give (section Scan chain description). The chain
description changes with the splice, and so does the chain check, which
fails on a spare flip-flop on a chain (see Scan test). Shift hold at FF is
timed again after a splice.

Reach and placement
~~~~~~~~~~~~~~~~~~~

Every register of release 1.2, each flip-flop and lockup latch, lies
within D_MAX = 30 um of the tie cell of some group, measured as the
Manhattan distance between the two cells' origins. The spare flip-flops
and the clock gates are not counted. The cells of a group stand within a
square of 5 um, so that its tie net stays short. D_MAX is a placement bound,
chosen below, and not a promise that every fix meets timing.

The ECO seeds one group at the centroid of the registers of each of 16
units in which a fix is most likely: the ring node (``u_ring``), the
configuration receiver (``u_cfg_rx``), the QP tracker
(``u_select.u_tracker``), the selection (``u_select``), the read control
(``u_read_ctrl``), the input port registers (the top-level ``in_*``), the
coefficient input (``u_coef_in``), the east port registers (``u_east``)
and each lane (``g_lane[0]`` to ``g_lane[7]``). It then adds a group at the
register farthest from every tie cell until the rule holds. A group goes
to the most open ground within 6 um of its point, the 2 um bin whose
neighbourhood holds the most fill, because spare cells in crowded rows made
the router move many wires of their neighbours (run 019). Its tie cell
takes the run of fill nearest that bin, and each of its other cells the run
nearest the tie cell. The fill there is taken out, and no start cell moves.

The logic outside the macros covers 43,312.6 - 14,348.0 = 28,964.6 um2
(run 018). One group reaches a square of 2 x 30 x 30 = 1,800 um2 that
stands on a corner, so the rule needs about 17 groups where logic fills the
core, and more where the macro rows and pair channels cut those squares.
Of release 1.3's groups (see Totals), 16 are seeded and
35 added. Every register lies within 29.59 um of a tie cell
(``u_level_buf.wr_data[237]``, 29.59 um from ``spare_g38_tie``), and the
widest group spans 4.32 um (run 019, spare check). The ECO's loop counts
every sequential instance, so the 45 clock gates lie within 26.41 um of a
tie cell and the 18 SRAMs within 29.83 um, which the check reports but does
not hold to the rule.

The distance is that between cell origins, and it ignores the SRAMs and
pair channels. A route from a register to a group on the far side of an
SRAM runs much longer than the distance, so such a group may be out of
reach for a fix although the rule counts it.

D_MAX is chosen from the cost of a metal-only connection of that length on
a path of typical slack. The connection is taken as the existing driver, a
wire of D to the spare, the spare, and a wire of D back to the load, in
place of the driver's own wire of 1.5 um, the median routed net of release
1.2.

* Wire. The flow's estimate for signal wires, from the kit, is 32.3 ohm
  and 0.173 fF per um, so 30 um is 0.97 kohm and 5.2 fF. Sign-off's
  extraction of release 1.2 (run 018) gives 30.8 ohm and 0.164 fF per um
  over its 5,715 signal nets longer than 20 um, and the kit gives M2 alone
  46.2 ohm and 0.185 fF per um.
* Slack. The typical path is the median setup slack in ``func`` at SS over
  the 16,861 data inputs of registers on ``clk`` in run 018, 220.0 ps, and
  release 1.3 has the same median (run 019). A quarter of them have less
  than 147.6 ps. The scan inputs are left out, because with ``scan_en`` at
  0 they carry no function, and the ring's data inputs have 514.1 ps at
  least.
* Cells. The detour was timed in the open timer at SS with the kit's RVT
  Liberty and the 5% derate, each wire as an RC line of ten sections, for
  four drivers: a register's QN (``SDFHx1``), ``AO32x1`` and ``NAND2xp5``,
  common kinds in the layout, and ``INVxp33``, the weakest common one.

.. list-table:: A detour of 30 um each way at SS
   :header-rows: 1

   * - Spare
     - Spare's delay at 5.7 fF (ps)
     - Slack lost behind a register (ps)
     - Slack lost over the four drivers (ps)
     - Worst slew (ps)
   * - ``NAND2xp5``
     - 95.9
     - 167
     - 147 to 233
     - 259
   * - ``INVx1``
     - 74.2
     - 143
     - 123 to 215
     - 264
   * - ``BUFx4``
     - 73.0
     - 121
     - 113 to 211
     - 261
   * - ``AO22x1``
     - 87.7
     - 154
     - 146 to 230
     - 254
   * - ``NOR2x1``
     - 54.3
     - 140
     - 123 to 236
     - 279

Behind a register and through a ``NAND2xp5``, the register's
clock-to-output grows from 72.9 to 113.7 ps under the wire's 5.2 fF, the
gate takes 95.9 ps, the two wires 6.7 ps, and the receiving register's
setup grows from 42.1 to 65.8 ps with the slower edge, 167 ps in all. That
leaves 53 ps of the typical path's 220.0 ps, and the inverter, buffer,
NOR and multiplexer leave more. The NOR gates are ``NOR2x1`` for this
reason: the smaller ``NOR2xp33``, of two thirds the area, lost 227 ps
behind a register at 30 um, more than the typical path has. Behind the
weakest driver (``INVxp33``), the ``NAND2xp5``, ``AO22x1`` and ``NOR2x1``
spares lose 230 to 236 ps at 30 um and fit the typical path up to about
28 um. With the extraction's wire every loss is 3 to 6% lower, and with M2
alone 5 to 7% higher (177 ps for the ``NAND2xp5`` behind a register).

The typical fix alone, a ``NAND2xp5`` behind a register, fits the typical
path up to about 42 um, and the spares behind the weakest driver fit it up
to about 28 um. D_MAX is chosen between the two, at 30 um. That also stays
below the slew bound, because the kit's limit of 320 ps at every input is
reached at about 36 um (34 um with M2 alone), where an ``INVxp33`` drives
its wire to the group. The margin leaves room for a group's spread around
its tie cell and for a route longer than the Manhattan distance.

Because the bound rests on the median path, the nearest group does not
serve every register. The reach report (``make report-spare-reach``) sets
the distance from each register data input to its nearest group against
the input's own setup slack in ``func`` at SS, and against the slack that a
``NAND2xp5`` behind a register loses on a detour of that distance each way,
interpolated between the lengths that the detour was timed at. In run 019
the nearest group serves 14,454 of the 16,861 data inputs on ``clk``
(85.7%) and every one of the 1,565 on ``ring_clk``.

.. list-table:: Data inputs on ``clk`` that the nearest group serves (run 019)
   :header-rows: 1

   * - Unit
     - Served
   * - ``u_cost``
     - 61.3%
   * - ``g_lane[0]`` to ``g_lane[7]``
     - 78.7 to 86.3%
   * - ``u_select``
     - 80.9%
   * - ``u_read_ctrl``
     - 83.9%
   * - ``u_weight``
     - 86.6%
   * - ``u_coef_in``
     - 98.4%
   * - ``u_east``
     - 99.3%
   * - ``u_ring``, ``u_cfg_rx``, ``u_level_buf``, ``u_cand_buf`` and the
       top-level registers
     - 100%

An input that its nearest group does not serve cannot take such a fix in
metal alone, and sign-off times every fix that is made.

Fixes near the QP tracker
~~~~~~~~~~~~~~~~~~~~~~~~~

The QP tracker (``u_select.u_tracker``) closes the one-cycle QP loop
(section QP tracking). Its 813 registers spread over x = 1.2 to 75.8 um and
y = 87.2 to 114.8 um. Ten groups, with 20 spare flip-flops, lie within
D_MAX of some tracker register, and two of them (``spare_g02`` and
``spare_g05``, with 4 flip-flops) within D_MAX of the tracker's centroid
(reach report, run 019). Four limits follow.

* A register inside the one-cycle loop adds a cycle to the loop, which is
  a change of function and of the architecture, not a metal-only fix.
* A register as wide as a QP (7 bits, -12 to 63) takes the flip-flops of
  four groups and a reset gate for each bit, and only two groups stand
  within D_MAX of the centroid.
* A stage added on the path of the result record takes one of the cycles
  that the record's latency chain leaves of its bound (section Port
  budgets).
* The tracker's tightest input cannot take a detour within its slack.
  At ``u_select.u_tracker.above_qp[6]``, whose slack is 55.5 ps and whose
  nearest group stands 22.0 um away, the reach report leaves -78.5 ps, the
  least margin among the tracker's inputs. A routed trial (run 021, below)
  lost less than the report estimates, but still missed.

Release 1.4 uses two of the ten groups: the buffer of ``spare_g00``, and
12 cells of ``spare_g01`` with both its flip-flops (see Release 1.4 ECO).
That leaves 18 spare flip-flops within D_MAX of the tracker, and
``spare_g02`` and ``spare_g05`` untouched.

Run 021 routed a detour into the D pin of ``above_qp[6]`` through
``spare_g04_nand0``, on a copy of release 1.4's layout that no release
takes, and timed it with sign-off's timing checks. ``spare_g04`` is the
nearest group that release 1.4 leaves untouched, with its tie cell 23.9 um
from the register. The spare's B takes the output of ``spare_g04_inv0``,
whose input stays on the tie net, so that the gate takes no constant from
the tie net. The route ran 25.1 um to the spare and 24.7 um back, mostly
on M6 and M7.

.. list-table:: Setup slack of ``above_qp[6]`` in ``func`` at SS, ps
   :header-rows: 1

   * - Figure
     - Slack
     - Slack lost
   * - Release 1.4 sign-off, no detour (run 022)
     - +55.51
     -
   * - Reach report's estimate at 23.9 um
     - -86.7
     - 142.2
   * - Detour at sign-off (run 021)
     - -28.73
     - 84.2

The report's loss is pessimistic for this input, for three reasons. The
router took both wires on M6 and M7, which sign-off extracts at about
0.125 fF per um against the model's 0.173. The driver is an ``AO32x1``,
which slows far less under the wire's load than the model's register, and
the receiving register is an LVT ``SDFHx4``, whose setup grows less than
the model's ``SDFHx1``. The input still cannot take a fix within its
slack, so the tracker's limits above stand. Only one input, one spare
kind and one group were tried.

Checking the groups
~~~~~~~~~~~~~~~~~~~

``make check-spares`` checks the groups and the revision field from the
routed DEF alone, with the kit's LEF sizes and its Liberty at TT and SS.
It sorts every cell whose name begins with ``spare_`` into group and role
by its name. The groups must run from ``spare_g00`` without a gap, and each
must hold exactly the 15 roles of the table in section Group, with their
masters in any Vt flavor, every cell placed and all of them inside the
square of section Reach and placement. Each group's tie net must have its
own ``TIELOx1`` as its one driver and reach every input pin of the group's
spares and no other pin, port or group, and no output pin of a spare may
have a net.

A register, for the reach rule, is every placed standard cell whose Liberty
cell holds a flip-flop or a latch, so the lockup latches count and the
clock gates, whose Liberty cells hold a state table, do not. The SRAMs and
the spare flip-flops do not count either. The check measures each
register's origin, the lower-left corner of its placed outline, against the
origin of every tie cell, and reports the largest distance of the clock
gates and SRAMs as well.

For the revision field, each bit must have its ``TIEHIx1`` and
``TIELOx1`` in one row, abutted or at most two sites apart, and exactly one
of the two outputs must drive a net with loads, with no other driver on
that net. The check reads the field from these nets and compares it with
its own expected value (``SPARES_REVISION``, 0x13 for release 1.3 and
0x14 for release 1.4). It then
compares the ECO's list of groups with the layout, group by group. A line
of the DEF, LEF or list that it cannot read, or a master that is missing
from the LEF or Liberty, fails the check.

``make check-spares-fault`` removes one whole group, cells and tie net,
from a copy of the DEF, once the first group and once the last, and passes
only if the check fails on each copy for a reason of the layout itself. In
run 019 the check and its fault case passed, and the check read the
revision field as expected. A copy with two tie nets joined was not tried
there.

A spare that a fix uses breaks the rules above, so from release 1.4 the
check takes the plan of the metal-only change (``SPARES_PLAN``). It holds
every spare pin that the plan names, and every pin of the start that the
plan moves, to the plan's signal, and every other spare to the rules above.
Every input of a spare that the plan uses must be named in the plan, and
the plan may not give a tie net as an input's signal, so that no used cell
takes a constant from its group's tie net. The fault case then also joins
the tie nets of two groups, moves one planned pin, drops
``spare_g01_oai/A2`` from the plan and puts that pin back on its tie net,
and runs the check on release 1.3's layout, where no planned pin is on its
signal, and passes only if the check fails on each. Section Checks of the
layout gives the results on release 1.4's layout.

Totals
~~~~~~

A group's area is the sum of its cells' areas, which the kit's Liberty and
LEF agree on. A group's leakage is the sum over its cells of the mean of
the Liberty's leakage states that the tied inputs allow, as the spare check
computes it. A spare flip-flop's stored state is unknown, so both values of
its output count equally. Leakage at FF was not computed. In run 019 the
groups take 89.973 um2, 0.208% of the core, and leak 938.0 nW at SS and
78.6 nW at TT. The macro's leakage is sign-off's, which measures power at
SS only.

Sign-off's cell area counts no fill, decap or tap cell, and its utilization
is the area of the cells, taps and SRAMs over the core, for release 1.2
(13,188.6 + 172.3 + 14,348.0) / 43,312.6, with 172.3 um2 of taps. The
fill that the ECO takes out under its cells is filler cells only, because
the layout has no decap cells. Sign-off's static drop is the same on
release 1.3 as on release 1.2 (run 019).

.. list-table::
   :header-rows: 1

   * - Figure
     - A group
     - Release 1.2 (run 018)
     - Release 1.3 (run 020)
   * - Spare groups
     - 1
     - none
     - 51
   * - Spare cells
     - 15
     - none
     - 765
   * - Placed cells
     - 15
     - 85,745
     - 86,540
   * - Cell area without fill, decap and taps (um2)
     - 1.764
     - 13,188.6
     - 13,280.9
   * - Utilization
     - n/a
     - 64.0%
     - 64.2%
   * - Leakage at SS
     - 18.39 nW
     - 3.420 mW
     - 3.421 mW
   * - Leakage at TT
     - 1.54 nW
     - not measured
     - not measured
   * - Leakage at FF
     - not computed
     - not measured
     - not measured

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change keeps every cell, fill included, with its master and
place, and changes only wires and vias. On ASAP7 the cells carry their own
M1: every pin and the cells' inner wiring are M1 shapes of the cell, and
the scan flip-flops, lockup latches and clock gates also carry V1 and M2
shapes of their own. The rails run on M1 and M2, and the flow routes
signals on M2 to M7 and clocks on M4 to M7 (section Pins and layers). A
metal-only change may therefore add and remove routing on M2 to M7 and the
vias V1 to V6. A route reaches a pin through V1 onto its M1 shape, or on
M2 where the pin has an M2 shape of its own, as the D, SE and SI pins of
the scan flip-flop do. The change never alters M1, a shape inside a cell,
a rail, the power grid or a pin, and it renews the masks of V1 to M7 only,
because M8 and M9 hold only the grid.

A fix takes its cells from the groups within D_MAX of the registers that it
touches, frees each input that it uses by removing its wire to the tie
net, and routes. The same change writes the new release's number into the
revision field (section Revision field).

The sign-off configuration of such a change takes the released layout's
DEF as its start, and its frozen table keeps the base layers on top of
what the ECOs kept. A fix that clocks a spare flip-flop names it as an
exception, with its reason (see Spare flip-flops), as in this example:

.. code-block:: toml

   [frozen]
   keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
   layers = ["M1", "M8", "M9"]
   except = ["spare_g05_ff0"]
   reason = "spare flip-flop clocked from a leaf net of clk as the new stage of the fix"

The base layers are the same cells in the same places, fill included, and
every shape on M1, which holds the pins and the rails, and on M8 and M9,
which hold only the grid. V1 is not a base layer, because every fix reaches
its pins through it. The grid's rails on M2, its straps below M8 and its
via stacks (section Power grid) lie on layers that a fix routes on, so the
frozen check does not hold them, and only LVS and sign-off's grid and drop
checks of the change would show a fault there. The targets are none added,
removed, moved or resized, and the nets routed again that the fix's plan
counts.

Sign-off's frozen check counts a V1 via as an object of M1, its lower
layer. Every fix that reaches an M1 pin therefore changes M1 in that
check, although the via's M1 enclosure lies on the cell's own pin shape,
and the frozen table's M1 entry fails on every metal-only change (72 new
vias in release 1.4, run 022). The mask comparison holds M1 instead.
``make check-masks`` compares the GDS of a change with that of the release
before it, layer by layer, and fails if any layer outside V1 to M7 differs.
It compares every cell below the top cell with the cell of the same name,
and the top cell's instances and shapes as multisets. The instances and
shapes that differ give boxes on each layer, and inside these boxes the
check takes a flat XOR of the merged shapes. Outside them both files hold
the same flat geometry. Its report names the masks that a respin needs and
the base layers that differ. ``make check-masks-fault`` moves one cell by a
site in a copy of the newer GDS, and compares the release before with one
that added cells, and passes only if both comparisons name base layers. It
also adds one rectangle on M1 to one copy and one on M8 to another, and
passes only if each comparison fails on that layer alone.

Release 1.4 ECO
---------------

Release 1.4 is built as a fourth ECO (``eco/eco_1_4.tcl``), a metal-only
change on release 1.3's routed database. The patches of releases 1.1 and
1.3 and ``eco/release_1_4.patch`` are applied to a copy of the RTL, model
and testbench under ``build/eco14/src``. The change adds ``ERROR_ADDR``
(section Registers) and writes 0x14 into the revision field (section
Revision field), and changes nothing else. Its plan
(``eco/release_1_4_plan.txt``) names every spare cell that it uses, with
the cell's function and the signal on each pin, and every pin of the start
that moves to another net. The script finds each cell and net by query,
moves the pins, checks that no spare input is left open and no net is left
with one pin, and routes the nets that it touched.

Address register
~~~~~~~~~~~~~~~~

The RTL loads the register in every ``ring_clk`` cycle in which the sticky
error bit is 0 and holds it otherwise, rather than loading it on a refusal,
so that a spare scan flip-flop can hold each bit with no gate in front of
it. Its scan select (SE) is the load enable, its scan input (SI) the
address bit, and its D the held bit. In the cycle of a refused write SE is
still 1, so the flip-flop takes that write's address at the edge at which
the refusal sets the sticky bit, and it holds from then on. The kit's scan
flip-flop has only an inverted output, so a spare ``INVx1`` on QN gives the
held bit to D and to the read.

.. list-table:: Pins of each flip-flop of ``ERROR_ADDR``
   :header-rows: 1
   :widths: 12 88

   * - Pin
     - Net
   * - SE
     - the sticky error bit's inverted output (QN of
       ``u_ring.sticky_error``), through a spare ``BUFx4``
   * - SI
     - address bit b of the packet register, ``u_ring.in_data[32+b]``,
       from the inverter on its QN net nearest the pin, through a spare
       ``BUFx4`` for bits 1, 4, 5 and 7
   * - D
     - the group's ``INVx1`` on QN
   * - CLK
     - the ungated ``ring_clk`` leaf net with a sink nearest the group's
       tie cell, one leaf for both flip-flops of a group

An ungated leaf is one whose buffer chain reaches the ``ring_clk`` port
through buffers alone. Leaves that clock the ring reset's synchronizer are
left out, because its capture boundary has little margin (section Release
1.2 ECO) and a new sink would move its clock. The four groups take
``clknet_leaf_27_ring_clk`` (``spare_g26``), ``clknet_leaf_28_ring_clk``
(``spare_g23``), ``clknet_leaf_26_ring_clk`` (``spare_g01``) and
``clknet_leaf_35_ring_clk`` (``spare_g40``), which adds eight sinks to the
``ring_clk`` tree.

The flip-flops have no reset. The rule of section Spare flip-flops asks for
a reset gate unless the output reaches the outputs only through a gate that
a register cleared by the same reset holds closed. ``ERROR_ADDR`` reaches
``ring_out_data`` only through the read select below, which needs the
sticky bit at 1, and the ring reset clears that bit, so the unknown
power-up state of the flip-flops never reaches a port after a ring reset.
Before the first ring reset the sticky bit is itself unknown, as every
register of the ring domain is, and the ring reset is required after
power-up. The four-state reset check reads 0x03 after every ring release
to show this (see Checks of the layout).

Read
~~~~

The read select is 1 on a unicast read of 0x03 for this copy while the
sticky bit is 1. It takes the terms of release 1.3's decode of a read of
``ID`` (hop count 0, unicast, a read, not executed, the packet valid and
the ring reset released), release 1.1's term for address bits 7:4 at 0, and
address bits 3:0 from the packet register. Eight spare gates make it.

.. list-table:: Gates of the read select
   :header-rows: 1
   :widths: 22 16 22 40

   * - Cell
     - Kind
     - Output
     - Inputs
   * - ``spare_g03_nand0``
     - ``NAND2xp5``
     - ``read_packet_n``
     - ``eco13_net_id_zero_0``, ``eco13_net_id_zero_1``
   * - ``spare_g03_nand1``
     - ``NAND2xp5``
     - ``live_high_n``
     - the live bit (buffered), ``eco11_net_addr_high_zero``
   * - ``spare_g03_oai``
     - ``OAI21xp5`` as a NAND2
     - ``bits_3_2_n``
     - QN of ``in_data[35]`` on A1 and A2, QN of ``in_data[34]`` on B
   * - ``spare_g03_nor0``
     - ``NOR2x1``
     - ``read_high``
     - ``read_packet_n``, ``live_high_n``
   * - ``spare_g01_oai``
     - ``OAI21xp5`` as a NAND2
     - ``bits_1_0_n``
     - ``in_data[33]`` on A1 and A2, ``in_data[32]`` on B, each from an
       inverter on its QN net
   * - ``spare_g01_nor0``
     - ``NOR2x1``
     - ``sticky_low``
     - ``bits_3_2_n``, the sticky bit's QN (buffered)
   * - ``spare_g01_nand0``
     - ``NAND2xp5``
     - ``select_n``
     - ``read_high``, ``sticky_low``
   * - ``spare_g01_nor1``
     - ``NOR2x1``
     - ``select``
     - ``select_n``, ``bits_1_0_n``

The decode thus has three ``NAND2xp5``, three ``NOR2x1`` and two
``OAI21xp5``, and no ``AOI21xp5``. Each ``OAI21xp5`` serves as a NAND2 with
both A inputs joined, because no used cell may take a constant from its
group's tie net (section Ties and open outputs). An earlier plan left
``spare_g03_aoi/B`` and ``spare_g03_oai/A2`` on the tie net, and run 022
changed that, moving the term of bits 1:0 to ``spare_g01_oai``, before the
layout's final sign-off.

.. list-table:: Cells of the change
   :header-rows: 1
   :widths: 40 10 50

   * - Cells
     - Count
     - Inputs
   * - Read select (three ``NAND2xp5``, three ``NOR2x1`` and two
       ``OAI21xp5``)
     - 8
     - ``eco13_net_id_zero_0``, ``eco13_net_id_zero_1``, the live bit,
       ``eco11_net_addr_high_zero``, ``in_data[35:32]``, the sticky bit
   * - Drivers (``BUFx4``)
     - 6
     - the sticky bit, the live bit, ``in_data[33]``, ``in_data[36]``,
       ``in_data[37]`` and ``in_data[39]``
   * - Register (``SDFHx1``) and its hold inverters (``INVx1``)
     - 16
     - see Address register
   * - Read data, four bits (``AO22x1`` as an OR)
     - 4
     - the bit's old D on A1 and A2, the select on B1, the register bit
       on B2
   * - Read data, four bits (``AOI21xp5``, and ``NAND2xp5`` as an
       inverter)
     - 8
     - the select on A1, the register bit on A2, the bit's old D on B,
       and the ``AOI21xp5`` output on both inputs of the ``NAND2xp5``
   * - All
     - 42
     - in 9 groups (see Groups)

Each bit b of ``u_ring.out_data_q[7:0]`` takes its old D, the output of
release 1.3's select of ``ID``, ORed with the register bit under the read
select. On a read of 0x03 the old D is 0, because release 1.3 reads an
unlisted address as 0, and on every other packet the select is 0, so the
OR changes nothing else. A group has one ``AO22x1``, which serves as the OR
with both A inputs on the old D. The second bit of the group takes the
``AOI21xp5``, which gives the inverse of the OR, and a ``NAND2xp5`` with
its inputs joined as the inverter after it.

Six spare ``BUFx4`` drive the long nets. The sticky bit and the live bit
fan out to groups tens of microns away, and the inverters of address bits
1, 4, 5 and 7 are weak and stand far from their flip-flops, so a buffer near
each source keeps the slew within its limit. Release 1.3's decode of a read
of ``ID`` now takes the live bit from the new buffer, so that the weak gate
that makes it drives one short net.

Groups
~~~~~~

The flip-flops and read gates of each bit stand in one group within D_MAX
of the bit's ``out_data_q`` register, so that the data bit makes no long
detour. The distances in the table are those of the reach rule (section
Reach and placement) on release 1.3's layout.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - Bit
     - Group
     - Distance (um)
     - Groups within D_MAX, nearest first (um)
   * - 0
     - ``spare_g26``
     - 24.41
     - g40 20.68, g26 24.41, g23 25.65
   * - 1
     - ``spare_g23``
     - 25.38
     - g40 20.95, g26 24.68, g23 25.38
   * - 2
     - ``spare_g26``
     - 29.65
     - g40 25.16, g26 29.65
   * - 3
     - ``spare_g01``
     - 4.97
     - g01 4.97, g00 18.47, g03 27.27
   * - 4
     - ``spare_g40``
     - 26.24
     - g40 26.24, g01 29.65
   * - 5
     - ``spare_g01``
     - 7.56
     - g01 7.56, g00 23.76
   * - 6
     - ``spare_g40``
     - 27.92
     - g40 27.92, g01 27.97
   * - 7
     - ``spare_g23``
     - 20.03
     - g40 15.61, g23 20.03

A group has two flip-flops, so it serves two bits. Bits 3 and 5 take
``spare_g01``, their nearest group by far. Bits 4 and 6 can reach only
``spare_g40`` and ``spare_g01``, so they take ``spare_g40``. Bits 0, 1,
2 and 7, for which ``spare_g40`` is nearest, then take ``spare_g26`` and
``spare_g23``, the next groups within reach. Bit 2 stands 0.35 um inside
D_MAX. The read select stands in ``spare_g03``, near release 1.3's
decode, and in ``spare_g01``, near the sticky bit and bits 3 and 5 of the
output register. A group has one ``OAI21xp5``, so the term of address bits
3:2 takes that of ``spare_g03`` and the term of bits 1:0 that of
``spare_g01``.

.. list-table:: Spare cells that release 1.4 uses
   :header-rows: 1
   :widths: 20 10 70

   * - Group
     - Cells
     - Use
   * - ``spare_g00``
     - 1
     - driver of the sticky bit
   * - ``spare_g01``
     - 12
     - driver of the live bit, four gates of the read select, bits 3
       and 5
   * - ``spare_g03``
     - 5
     - driver of address bit 4, four gates of the read select
   * - ``spare_g12``, ``spare_g34``, ``spare_g48``
     - 1 each
     - drivers of address bits 5, 7 and 1
   * - ``spare_g23``
     - 7
     - bits 1 and 7
   * - ``spare_g26``
     - 7
     - bits 0 and 2
   * - ``spare_g40``
     - 7
     - bits 4 and 6

The change uses 42 spare cells of 9 groups. Every other spare of those
groups stays on its tie net, and the other 42 groups are untouched.

Scan
~~~~

The eight flip-flops stay off the chains, because their SE carries the
load enable, and ``scan_en`` does not reach them. They cannot be spliced
into a chain either, because their scan multiplexer is their load
multiplexer. Release 1.4 is therefore not full scan: these eight
flip-flops, and the cells and pins that only they observe or control
(section Spare flip-flops), are not tested by scan. They are non-scan
cells, clocked by ``ring_clk`` in ``shift`` and ``capture`` as in
operation, so pattern generation must treat their state as unknown, and
with it a bit that the output register captures from them under the read
select. The scan chain description of release 1.4 lists them (section Scan
test), and the chain check fails if that list differs from the plan's
flip-flops. The chains are release 1.3's, but the
ring output register's capture now depends on these cells and the new
gates, so release 1.3's patterns are not valid for release 1.4, and
patterns must be generated again from release 1.4's netlist.

Sign-off
~~~~~~~~

The configuration (``signoff/qnt_1_4.toml``) takes release 1.3's routed
DEF as its start and keeps its ports, pins, pin order, outline, clock tree,
placement and base layers, with M1, M8 and M9 as the base layers (section
Metal-only changes). The eight flip-flops are exceptions to the clock tree,
with the reason that they take their clock from ``ring_clk`` leaf nets in
metal as new sinks, while the tree's buffers, their places and every other
sink are the start's. Its targets come from this plan: no cell added,
removed, moved or resized, and at most 157 nets routed again.

The goal of 157 nets was set from the first plan, before the first
sign-off run. That plan touched 81 nets, and release 1.3's ECO had made the
router take up and route again 50 neighbouring nets for 1,324 um of new
pin boxes (run 020). The pin boxes of the 81 nets spanned 2,014 um, as the
ECO measures them on release 1.3's layout, so 50 x 2,014 / 1,324 = 76
neighbours were allowed for. The final plan touches 82 nets: the 42 new
nets, the 9 tie nets of the groups used, the 4 ``ring_clk`` leaf nets, the
3 revision bits, the 8 old D nets of ``out_data_q[7:0]``, 14 address and
decode inputs, the sticky bit and the live bit. The address and decode
inputs are nine address nets from inverters on the packet register's QN
nets (two for bit 1, because ``spare_g48_buf`` and ``spare_g01_oai`` each
take the inverter nearest them), two address bits from their QN nets,
release 1.3's two decode terms and release 1.1's high-address term. The
ECO writes the nets that it touches to a list, and ``make eco14-nets``
holds the routed result to it (see Checks of the layout).

Because no cell is added, removed, moved or resized and the fill is not
touched, a respin of release 1.4 needs new masks of V1 to M7 only, and M1,
M8, M9 and the base layers stay release 1.3's. ``make eco14-masks`` is
the release's target for the mask comparison of section Metal-only
changes. It runs ``make check-masks`` on release 1.4's GDS against release
1.3's, with the failing cases, and the comparison of the placed cells (see
Checks of the layout).

The ``ERROR_ADDR`` flip-flops load through SE, which ``scan_en`` does not
drive, so sign-off no longer takes ``shift`` as a mode that only shifts
the chains, and it searches ``shift`` for crossings as it does ``func``.
It found ``u_ring.xfer_is_weight`` reaching the enables of the core's
configuration clock gates (``u_cfg_rx.u_gate_config`` and
``u_gate_weight``) with no qualifier. In ``shift`` ``scan_en`` holds the
test enable of both gates high, so that enable selects nothing and the
registers behind the gates shift their chains, while in ``func`` the
crossing is qualified by the synchronized request (section The crossing).
The configuration lists this crossing for mode ``shift`` as scheme
``other`` with that reason.

Results
~~~~~~~

Run 022 ended with the development sign-off of the final layout
(``make eco14-signoff``, without ``--record``). 28 checks passed, and three
failed:

* ``frozen``, item ``layer/M1``: 72 changes, each a new V1 via (``VIA12``)
  onto a spare's or a tapped net's M1 pin. The check counts a via as an
  object of M1, although its M1 enclosure lies on the cell's own pin shape
  (section Metal-only changes).
* ``goals``: ``cells_added`` 3 and ``cells_removed`` 3. Sign-off counts
  only cells that have a signal net. The revision change moves three nets
  between the tie cells of their pairs, so the three tie cells that gain a
  net count as added and the three that lose one as removed, although all
  six stay placed with their masters.
* ``record``: ``runs/signoff.csv`` has no row for release 1.4 yet. The
  release run writes it with ``--record``.

The first two are the command's counting and not the layout, and
``signoff/pending`` lists them as rows whose reason begins with 'tool:'.
Two checks of the project's own stand in for them. The mask comparison
(``make eco14-masks``) takes a flat XOR inside every area that changed,
and in run 022 it found the base layers and M1 unchanged and V1 to M7
changed. The DEF's component list, with every name, master, place and
orientation, is identical to release 1.3's.

Only SIGNOFF PASS is signed off. With the three rows in
``signoff/pending``, the release run (run 023) gives SIGNOFF OPEN, so
release 1.4 is not signed off in full: the frozen check's M1 item and the
goals of cells added and removed stay open, with the mask comparison and
the component list as the evidence in their place.

.. list-table:: Release 1.4 sign-off (run 022)
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - Cells added, removed
     - 0, 0
     - 3, 3 (tie cells of the revision field, see above)
   * - Cells moved, resized
     - 0, 0
     - 0, 0
   * - Nets routed again
     - at most 157
     - 82
   * - Masks for a respin
     - V1 to M7
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7
   * - Base layers that differ
     - none
     - none; M1, M8 and M9 unchanged as well
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, 28 checks passed, failed ``frozen``, ``goals`` and
       ``record``

The 82 nets routed again are exactly the nets that the plan touches. The
router took up no neighbour, because the change adds no cell and its wires
run between the existing routes. The allowance of 76 neighbours, taken from
release 1.3's rate, was therefore far above the result, and the goal stays
as it was set.

Checks of the layout
~~~~~~~~~~~~~~~~~~~~

The project's own checks of the change ran in run 022, on the development
build of the final layout, and each target fails unless its check passes
on release 1.4 and fails on its failing case.

.. list-table:: Layout checks of release 1.4 (run 022)
   :header-rows: 1
   :widths: 22 30 24 24

   * - Target
     - Compares
     - Failing case
     - Result
   * - ``make eco14-nets``
     - every net of release 1.3's and release 1.4's DEF, with the ECO's
       list of the nets that it touched
     - the list without one net
     - 82 nets differ, exactly the list, and the failing case fails
   * - ``make eco14-masks``, mask comparison
     - release 1.4's GDS with release 1.3's, layer by layer
     - one cell moved by a site, release 1.2 against release 1.3, one
       rectangle added on M1, one on M8
     - V1 to M7 differ, and M1, M8, M9 and the base layers do not. Every
       failing case fails, the M1 and M8 copies on that layer alone.
   * - ``make eco14-masks``, placed cells
     - every cell of the two DEF files by name, master, place and
       orientation
     - one cell moved by a site
     - 583,927 cells, none differ, and the failing case fails
   * - ``make eco14-spares``
     - every spare with the plan or the rules of its group, and the
       revision field
     - the six of section Checking the groups
     - 51 groups, revision 0x14, 42 spares used as planned. Every failing
       case fails, the joined tie nets at ``spare_g05`` and ``spare_g06``
       alone.
   * - Clock-tree check of ``ring_clk``
     - insertion delay and skew at SS of every register on ``ring_clk``
     - none of its own
     - 1,573 registers, insertion at most 171.4 ps, skew 12.3 ps
   * - Clock-tree check of ``clk``
     - the same on ``clk``
     - none of its own
     - insertion at most 218.2 ps, skew 26.8 ps, both as in release 1.3
   * - Four-state reset check
     - outputs after reset, and a read of 0x03 after every ring release
     - ``make check-reset-x-fault``
     - 257 reads of 0x03 on the routed netlist, every one 0 with every bit
       known

The component comparison stands in for sign-off's goals of cells added
and removed, which count only cells with a signal net (see Results). The
``ring_clk`` figures compare with release 1.3's 171.3 ps and 12.2 ps, and
the check holds both clocks to the insertion and skew limits of section
Clocking, 380 ps and 60 ps.

The four-state reset check sends a read of 0x03 right behind the first
packet after every release of the ring reset and requires the read to
return 0 with every bit known. It runs on the synthesized netlist of the
patched RTL as well. Before the first ring reset the ring domain's outputs
are unknown, as in every release, and the ring reset is required after
power-up.

Timing
~~~~~~

.. list-table:: Worst slack, ps, release 1.3 (run 020) and release 1.4 (run 022)
   :header-rows: 1

   * - Mode and check
     - Release 1.3, SS / TT / FF
     - Release 1.4, SS / TT / FF
   * - ``func`` setup
     - +17.2 / +132.0 / +172.0
     - +17.2 / +131.6 / +171.3
   * - ``func`` and ``shift`` hold
     - +34.0 / +21.3 / +14.2
     - +34.0 / +21.3 / +14.2
   * - ``shift`` setup
     - +354.1 / +466.9 / +524.0
     - +354.0 / +466.8 / +524.0
   * - ``capture`` setup
     - +61.1 / +109.9 / +135.4
     - +61.1 / +109.9 / +135.4
   * - ``capture`` hold
     - +34.0 / +21.3 / +14.0
     - +34.0 / +21.3 / +14.0

Every worst path is release 1.3's. The losses come from paths beside the
change's new wires, since no other net was routed again. In ``func`` at TT
and FF, the worst path (``u_reset_core.stage2_n`` to ``lvl_valid``) lost
0.4 and 0.7 ps, because the net of ``rebuffer3487`` in the core reset's
distribution gained 0.220 fF from new wires beside it (11.095 to 11.315 fF
at TT). In ``shift`` at SS the path from ``u_ring.xfer_is_weight`` to
``u_cfg_rx.wt_valid`` lost 0.08 ps.

The paths that the change makes run on ``ring_clk`` and have a wide
margin.

.. list-table:: Paths of the change in ``func`` (run 022)
   :header-rows: 1

   * - Endpoint
     - Worst slack
     - Path
   * - ``ERROR_ADDR`` flip-flops, setup at SS
     - +3,498 ps
     - ``spare_g01_ff0/SI`` from ``u_ring.in_data[35]``
   * - ``ERROR_ADDR`` flip-flops, hold at FF
     - +29.5 ps
     - ``spare_g26_ff0/D`` from its own QN through the inverter
   * - ``u_ring.out_data_q[7:0]``, setup at SS
     - +2,181 ps
     - ``out_data_q[2]/D``
   * - ``u_ring.out_data_q[7:0]`` D, hold at FF
     - +47.8 ps (release 1.3: +80.8 ps)
     - ``out_data_q[3]/D`` from ``spare_g01_ff0``
   * - ``u_ring.out_data_q[7:0]``, every pin, hold at FF
     - +24.4 ps (release 1.3: +24.7 ps)
     - ``out_data_q[1]/SI``

The figures are those of mode ``func``, and the rows of the flip-flops
take the worst of their D, SI and SE pins in that mode. The D hold of the
read bits fell because the new read path from a spare
flip-flop to the output register is short. The slew of every net of the
change stays within the kit's 320 ps. On the ECO's own extraction the
worst is about 263 ps at SS, on the QN net of ``u_ring.in_data[35]``,
which now also feeds ``spare_g03_oai``. That holds only with the six spare
``BUFx4`` drivers that run 022 added to the long nets, and before them the
sticky bit's QN net reached 392 ps. In sign-off, the pin that the net
reaches, ``spare_g03_oai/A1``, has the worst slew of the macro at TT and
FF (163.0 and 118.6 ps), and the worst at SS, 258.3 ps, is outside the
change.

Proofs and tests
~~~~~~~~~~~~~~~~

Sign-off compares the routed netlist, register by register, with the
synthesis of the patched copy (``equiv``) and with the patched RTL
(``rtl``). In run 022 both passed with no map, 6 of 6 and 7 of 7 items.
The ``rtl`` check rests 1,439 of its 55,613 compare points on 64 random
runs of 20,000 cycles, so it is not a full proof of those points.

``make eco14-equiv`` proves the routed netlist against the patched RTL.
The eight spare flip-flops keep their spare names in the layout, so the
proof's copy of the netlist renames them to the names that synthesis gives
``ERROR_ADDR``'s registers (``eco/rename_registers.py``, with the map in
``eco/eco_1_4.mk``). With the map the proof ends EQUIVALENT. Without it
the checker used up its 600 s budget with no relation found between the
registers and ended INCONCLUSIVE (run 022), which counts as a failure.

.. list-table:: Function checks of release 1.4 (run 022)
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco14-bench``, the patched testbench's own runs
     - 12 of 12 BENCH PASS
   * - ``make eco14-bench-mutants``, four faults of the new register
     - all four caught
   * - Sign-off's ``bench``, ``coverage`` and ``mutants``
     - 16 of 16, 3 of 3 and 2 of 2 items passed, with one surviving control
       mutant in ``qnt_lane.sv``, the reset of lane 2's ``valid_q``, which
       has survived since release 1.0 and stays open
   * - ``make eco14-bench-netlist`` on release 1.4's routed netlist
     - ``malformed`` and ``error_addr`` BENCH PASS, ``ID`` read as
       0x514E5414
   * - The same on release 1.3's routed netlist (fault case)
     - both fail on the reads of ``ID`` and, in ``error_addr``, of 0x03
       alone, with 2 and 12 mismatches
   * - ``make eco14-scan-capture``
     - passes on 17,887 flops, and both fault cases fail as they must

The testbench's own run ``error_addr`` checks the cases of the interface
guide's section Address of the first refusal on a column of copies. The
four hand mutants of ``make eco14-bench-mutants`` are a stuck address bit,
the load enable of the wrong polarity, a read without the sticky bit's
gate, and the load enable taken from a copy of the sticky bit one
``ring_clk`` cycle late. The target passes only if the run fails on each.
The last is caught because ``error_addr`` sends a clear, a refusal and a
read in consecutive ring cycles. The testbench on a netlist runs with the
kit's cell models and no delays, so it checks function, not timing. The
four-state reset check on release 1.4's routed netlist is given in section
Checks of the layout. The scan shift simulation and the chain check on
that netlist pass in runs 022 and 023: all 17 chains shift, 17,887 flops,
with the 94 free spare flip-flops and the eight non-scan cells on no
chain, and the chain description agrees with the netlist, its three fault
cases failing at their cells alone.

Fast speed grade
----------------

Release 2.0 is a fast speed grade of the macro. Its core clock runs at
1.6335 GHz, eleven times the 148.5 MHz pixel clock, with a period of 612.1
ps. It has release 1.4's function, synthesized again from the RTL, and it
fits release 1.4's footprint: the die of 266.004 x 166.320 um and every pin
with its name, direction, layer, shape and place. ``make fast-footprint``
holds the abstract to release 1.4's. In run 025 it found them equal, and
the file is byte for byte release 1.4's. The chip therefore keeps its floorplan, pin connections and
abutment when it swaps the views. It
must still check its own static drop again, because the macro draws more
power and leaves the chip a smaller share of the limit (see Power and
static drop). Every other target of this specification stands as its own
section gives it, among them the ring, shift and capture clocks, the
uncertainties and the 5% derate, the port budgets, the insertion and skew
limits, the SLVT share, the static drop, the boundary check of the models,
full scan with clock gating, the spare groups and the cycle counts of
section Throughput and latency.

.. list-table:: What release 2.0 changes
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 2.0
   * - ``clk`` period
     - 673.4 ps (1.485 GHz)
     - 612.1 ps (1.6335 GHz)
   * - Bound of the crossing paths and of the reset pins (section Timing
       exceptions)
     - 673.4 ps
     - 612.1 ps
   * - ``ID`` after reset
     - 0x514E5414
     - 0x514E5420
   * - ``ERROR_ADDR`` flip-flops
     - eight spare flip-flops off the chains
     - scan flops on the chains
   * - Workload power at SS, static drop on the worst rail
     - 141.66 mW, 1.63% (10.3 mV, VSS)
     - 151.47 mW, 1.70% (10.74 mV, VDD), run 025
   * - Spare groups
     - 51 groups of 765 cells, 42 cells used
     - 53 groups of 795 cells, all free (run 025)
   * - Build
     - a metal-only change on release 1.3's routed layout
     - synthesis and layout from the RTL, in ``build/fast``

The budgets below are derived at 612.1 ps and checked against two runs.
Run 024 was a trial that synthesized release 1.4's RTL with the revision
0x20 at 612.1 ps and laid it out in the fixed die with release 1.0's layout
scripts. Run 025 is the development run of release 2.0's own flow. It ran
the same stages to the timing ECO, which gave the trial's figures again
(+9.1 ps setup at SS and +11.9 ps hold at FF on the router's extraction),
then the capture-mode hold stage and the spare groups (see Layout flow of
release 2.0), a whole sign-off without ``--record``, the project's own
checks and the views. The tables of the register paths, the QP loop and the
clock tree are the trial's, after the timing ECO, in ``func`` at SS, on the
router's extraction with propagated clocks. Sign-off figures are run 025's,
on the final layout, unless a sentence names run 024. Run 025's sign-off
passed 29 checks and failed ``record`` alone, because ``runs/signoff.csv``
gains release 2.0's rows only in its release run. That run, run 026,
rebuilt the layout from an empty folder, gave every sign-off figure of run
025 again, and ended SIGNOFF PASS with the record written.

Register paths
~~~~~~~~~~~~~~

A register path at SS gets the period less the 20 ps setup uncertainty, the
capturing register's setup time and what the clock paths cost. The 5%
derate makes the launching clock late and the capturing clock early, and
the part of the tree that both share gives some of that back as
reconvergence pessimism. On the worst paths of run 024 the clock paths cost
7.5 to 26.7 ps and the setup time 20.4 to 32.3 ps, which leaves 533.2 to
559.5 ps for the launching register's clock-to-output and the logic. At
673.4 ps a path had 61.3 ps more.

Synthesis estimated that the clock is missed by 35 ps (run 024), on the
cost unit's distortion product (``u_cost.scale_2[2]`` to
``u_cost.distortion_low_3[25]``, -34.6 ps), a lane's step product (-34.5
ps) and the lanes' rate sums into the cost unit (-34.0 ps). The layout's
repair closed all three. The table gives the worst path into each pipeline
stage of the lanes, the cost unit and the weight store.

.. list-table:: Worst setup slack by pipeline stage (run 024)
   :header-rows: 1
   :widths: 12 62 26

   * - Unit
     - Stage and registers
     - Worst slack (ps)
   * - Lanes
     - 1, coefficient magnitude from the read distribution (``magnitude_1``)
     - +53.7
   * - Lanes
     - 1, weight word from the weight store (``ws_1``)
     - +291.3
   * - Lanes
     - 2, step products (``product_low_2``, ``product_mid_2``,
       ``product_high_2``)
     - +9.1, +10.7, +11.7
   * - Lanes
     - 3, product sum with the rounding offset (``rounded_3``) and without
       it (``product_3``)
     - +10.3, +29.4
   * - Cost
     - 1, halves of the lanes' sums (``error_half_1``, ``rate_half_1``)
     - +10.4, +10.9
   * - Cost
     - 2, error, rate and distortion scale (``error_2``, ``rate_2``,
       ``scale_2``)
     - +15.6, +23.9, +38.7
   * - Cost
     - 3, distortion products (``distortion_low_3``, ``distortion_high_3``)
     - +11.6, +11.1
   * - Cost
     - 3, lambda products (``cost_low_3``, ``cost_mid_3``, ``cost_high_3``)
     - +12.8, +10.2, +13.1
   * - Cost
     - 4, product sums (``distortion_4``, ``rate_cost_4``)
     - +26.2, +16.2
   * - Cost
     - 5 and 6, shifted distortion and partial cost (``distortion_5``,
       ``partial_6``)
     - +72.7, +13.8
   * - Weight store
     - step products (``product_low``, ``product_high``)
     - +10.5, +11.3
   * - Weight store
     - step sum and rounding (``ws``)
     - +11.5

.. list-table:: The worst path of each group (run 024), ps
   :header-rows: 1

   * - Path
     - Launch clock
     - Data arrival
     - Required
     - Slack
   * - ``g_lane[6].u_lane.ws_1[1]`` to ``product_low_2[22]``
     - 211.4
     - 750.2
     - 759.3
     - +9.1
   * - ``g_lane[3].u_lane.product_low_2[7]`` to ``rounded_3[34]``
     - 217.9
     - 740.8
     - 751.1
     - +10.3
   * - ``u_cost.rate_2[10]`` to ``u_cost.cost_mid_3[15]``
     - 210.6
     - 754.0
     - 764.2
     - +10.2
   * - ``u_weight.scale_2[3]`` to ``u_weight.product_low[69]``
     - 217.3
     - 765.4
     - 775.9
     - +10.5

The later lane stages, to the squared error and the sums, keep at least 9.1
ps as well. The worst end of every unit lies between +9.1 and +13.9 ps, but
for the east port registers (+57.5 ps), and the outputs keep at least +7.7
ps (run 024). These margins are what the timing ECO aims for, 10 ps past
zero on the router's extraction, so they show that the stages close at
612.1 ps, not how much room they have. Sign-off's extraction of the same
layout reads +11.5 ps at its worst (run 024), and so does that of the final
layout in run 025, on the same path (see QP loop).

QP loop
~~~~~~~

The loop of section QP tracking runs from the decision registers
(``u_select.group_qp``, ``write_valid``, ``write_rows`` and
``write_columns``) through the bypass of the group QP map to the next
block's neighbour registers (``u_select.u_tracker.left_qp`` and
``above_qp``). Its worst path in run 024 starts at ``write_valid``, which
selects the written QP over the held one, and ends at ``left_qp[3]``.

.. list-table:: QP loop, ``u_select.write_valid`` to ``left_qp[3]`` (run 024)
   :header-rows: 1
   :widths: 52 24 12 12

   * - Stage
     - Cells
     - Time (ps)
     - Arrival (ps)
   * - Clock at the decision register
     - clock tree
     - 211.9
     - 211.9
   * - Decision register, clock to output
     - ``SDFHx2`` (LVT)
     - 89.6
     - 301.5
   * - Fan-out of ``write_valid`` to the bypass selects
     - ``BUFx3`` with 17 loads, two ``INVx1``
     - 150.3
     - 451.8
   * - Last group QP, the written QP over the held one
     - ``OA331x1``, ``INVxp33``
     - 75.6
     - 527.4
   * - Neighbour select, the bypassed QP against the map entry and the
       group prediction
     - ``AO221x1``, ``AO331x2`` driving 13.3 fF
     - 125.4
     - 652.8
   * - Load enable of the neighbour register
     - ``AO32x1``
     - 53.5
     - 706.3
   * - Required at ``left_qp[3]``: capture clock 191.0 ps, uncertainty
       -20.0 ps, reconvergence +8.7 ps, setup -20.4 ps
     -
     -
     - 771.4

The loop keeps +65.1 ps after routing and +79.5 ps at placement (run 024),
so it stays one cycle, as the architecture fixes it. The tightest input of
the neighbour registers is not the loop but the map read of the next
block's position, from ``u_read_ctrl.sel_group[1]`` to ``left_qp[1]``: the
block position decode takes 149.5 ps, the read of the map 216.1 ps, and the
neighbour select and load enable, the same kinds of cell as in the loop,
137.2 ps. It keeps +23.0 ps at placement, +10.6 ps after routing, and +11.5
ps at sign-off's extraction, where it is the worst setup path of the macro
at SS (runs 024 and 025). Because it starts at a registered position and
not at a decision, it adds nothing to the loop.

Port budgets at 612.1 ps
~~~~~~~~~~~~~~~~~~~~~~~~

The budgets outside the macro stay as section Port budgets gives them, so
the part left inside shrinks by 61.3 ps. Sign-off holds every port register
within 5% of the period of the mean arrival, which is 30.605 ps at 612.1 ps
(its clock check reads "at most 0.030605" ns in run 025), and a port
register at the edge of that window loses it from its share. The slacks in
the table are the trial's, on the router's extraction.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Left inside
     - With the register 30.6 ps off the mean
     - Worst slack (run 024)
   * - ``coef_*`` inputs
     - 270 ps
     - 612.1 - 270 - 20 = 322.1 ps
     - 291.5 ps
     - +106.4 ps (``coef_qp[0]`` to ``in_qp[0]``)
   * - ``coef_ready``
     - 300 ps
     - 612.1 - 300 - 20 = 292.1 ps
     - 261.5 ps
     - +15.8 ps
   * - ``res_*``, ``lvl_*``
     - 335 ps
     - 612.1 - 335 - 20 = 257.1 ps
     - 226.5 ps
     - +7.7 ps (``res_valid``), +8.6 ps (``lvl_valid``), +30.8 ps
       (``lvl_data``), +40.9 ps (``res_qp``)
   * - ``ring_in_*``, ``ring_out_*``
     - 1.6 ns
     - 4000 - 1600 - 20 = 2380 ps
     - as in release 1.4
     - ring clock unchanged

The tightest outputs are the three behind the reset gate, ``coef_ready``,
``res_valid`` and ``lvl_valid``. They are launched by
``u_reset_core.stage2_n``, the last stage of the core reset synchronizer,
and not by a port register, so the window above does not hold that
register's clock. The budget of such a path counts the 5% derate on both
clock paths: the launching clock is taken late, the reference register's
clock early, and the tree that they share gives back its reconvergence
pessimism. The table gives ``res_valid`` at SS on sign-off's extraction of
run 025's layout, timed in a session of its own.

.. list-table:: Budget of ``res_valid`` at SS (run 025's layout), ps
   :header-rows: 1
   :widths: 76 24

   * - Term
     - Time
   * - Left inside, from the reference register's clock
     - 257.1
   * - Clock at ``stage2_n``, late, less the reference register's, early:
       209.6 - 182.8
     - -26.8
   * - Reconvergence pessimism given back
     - +8.7
   * - Left for the path from ``stage2_n``'s clock to the pin
     - 239.0
   * - ``stage2_n``, clock to output
     - 45.4
   * - Reset select and distribution, through the reset OR and four
       inverters
     - 109.3
   * - Reset gate (``NOR2``)
     - 24.3
   * - Output buffer
     - 33.4
   * - Wires, the rest of the path
     - 21.7
   * - Path from ``stage2_n``'s clock to the pin
     - 234.1

This sum leaves 4.9 ps, and a timer session of the project's own on the
same layout, with sign-off's reference register named
(``u_cfg_rx.cfg_received[111]``), reads +5.0 ps. That session takes the
reference register's clock with its early derate, 182.9 ps. Sign-off's
port check counts the budget from the mean clock arrival itself, 198.6 ps
at SS, as section Port budgets defines it, and reads +24.1 ps for
``res_valid`` at SS (run 025). The mean arrival accounts for 15.7 ps of the
19.1 ps between the two, and the rest was not traced. The figure that
counts is sign-off's. At TT and
FF ``res_valid`` is the worst setup path of the macro at sign-off's
extraction, +88.0 and +121.7 ps (run 025). No RTL or layout change is
made for these outputs.

Crossings
~~~~~~~~~

The constraints bound every path between ``clk`` and ``ring_clk``, and the
paths from the reset pins in ``func``, to one core period, 612.1 ps, and
the exceptions are those of section Timing exceptions with 612.1 ps in
place of 673.4 ps. ``shift`` keeps the same bound. In run 024 the paths
from ``ring_clk`` to ``clk`` keep +287.5 ps on the router's extraction,
from ``u_ring.xfer_is_weight`` to ``u_cfg_rx.wt_valid``, the path whose
bound gave release 1.4 its ``shift`` setup of +354.0 ps. Sign-off reads
+295.8 ps on it in runs 024 and 025. The paths from ``clk`` to
``ring_clk`` keep +491.0 ps, from ``u_cfg_rx.xfer_ack`` to the ring's
synchronizer of the acknowledge.

Clock tree at 612.1 ps
~~~~~~~~~~~~~~~~~~~~~~

The tree is built as section Clocking describes. The figures are those of
the flow after the timing ECO, with the 5% derate, over the registers and
SRAM clock pins. The clock-tree check of both clocks read the same
insertion, skew and SRAM figures on run 025's final layout, because the
capture stage and the spare groups add no clock sink.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.4 (run 023)
     - Runs 024 and 025
   * - ``clk`` insertion at SS, largest
     - 380 ps
     - 218.2 ps
     - 227.3 ps (mean 213.9 ps), 247.5 ps in the tree stage's estimate
   * - ``clk`` skew at SS
     - 60 ps
     - 26.8 ps
     - 41.1 ps
   * - ``clk`` at the registers alone
     -
     -
     - 198.7 to 227.3 ps, 28.6 ps apart
   * - ``clk`` at the SRAM clock pins
     -
     -
     - 186.2 to 195.6 ps, 18.3 to 27.7 ps ahead of the mean
   * - ``clk`` at the port registers
     - within 30.6 ps of the mean
     -
     - 5.4 ps before to 11.6 ps after the mean (run 024)
   * - ``ring_clk`` insertion and skew at SS
     - 380 ps, 60 ps
     - 171.4 ps, 12.3 ps
     - 178.1 ps, 15.0 ps

Most of the 41.1 ps of skew is the SRAM clock pins, which the tree
schedules early on purpose. The registers alone span 15.2 ps before to 13.4
ps after the mean, so even a port register at either end of the tree would
stay inside the 30.6 ps window, with 15.4 ps to spare before the mean and
17.2 ps after it. The 182 input registers of the ``coef_*`` ports, the 132
registers of ``lvl_*``, the 20 of ``res_*`` and the 2 of ``coef_ready`` lie
5.4 ps before to 11.6 ps after it, and use 11.6 ps of the window (run 024).
On sign-off's extraction of run 025 the 334 port registers of ``clk`` lie
within 10.8 ps of the mean arrival at SS, 11.3 ps at TT and 12.1 ps at FF.

Threshold voltage mix
~~~~~~~~~~~~~~~~~~~~~

Synthesis at 612.1 ps gives 16.0% SLVT cells, and the layout ends with
10.5% (run 025). Its setup repair takes no SLVT cells but in the last pass
of the timing ECO, and the clock tree uses SLVT buffers and clock gates
(section Clocking).

.. list-table:: SLVT share
   :header-rows: 1

   * - Point
     - Cells
     - SLVT cells
     - Share
   * - Synthesis of release 1.4 at 673.4 ps (run 023)
     - 70,457
     - 9,530
     - 13.5%
   * - Synthesis at 612.1 ps (run 024)
     - 70,373
     - 11,276
     - 16.0%
   * - Placement (run 024)
     - 78,452
     - 8,442
     - 10.8%
   * - After the timing ECO (run 024)
     - 85,026
     - 9,019
     - 10.6%
   * - Final layout with the spare groups, tie cells included (run 025)
     - 85,912
     - 9,021
     - 10.5%
   * - Release 1.4's layout (run 023)
     - 86,540
     - 4,818
     - 5.6%

The plan is to keep release 1.0's rules, which leave 10.5% against the
limit of 25%. The faster cells cost hold margin at FF. Sign-off's worst
hold at FF is +11.6 ps in ``func``, ``shift`` and ``capture`` in run 025
(+11.1 ps in the trial), against +14.2 ps in release 1.4, on a scan
connection between two lanes (``g_lane[1].u_lane.rate_sum[3]`` to the scan
input of ``g_lane[2].u_lane.rate_sum[6]``). The timing ECO holds such
paths 12 ps past zero on the router's extraction.

The SLVT cells also cost leakage. The table sums the kit's leakage at SS
over the placed cells, each cell's figure independent of its state, on run
024's layout after the timing ECO and on release 1.4's layout from run 023.
The rows of run 024 count 85,104 cells, 78 more than the SLVT table after
the timing ECO, because they include the 69 ``TIELOx1`` and 9 ``TIEHIx1`` cells, which the
flow's cell count leaves out.

.. list-table:: Leakage at SS
   :header-rows: 1

   * - Cells
     - Release 1.4 (run 023's layout)
     - Run 024
   * - SLVT
     - 0.756 mW (4,818 cells)
     - 1.115 mW (9,019 cells)
   * - LVT
     - 0.462 mW (32,808 cells)
     - 0.416 mW (31,251 cells)
   * - RVT
     - 0.097 mW (48,914 cells)
     - 0.090 mW (44,834 cells)
   * - SRAMs
     - 2.320 mW
     - 2.320 mW
   * - Sum
     - 3.635 mW
     - 3.941 mW (3.942 mW from the unrounded rows)
   * - Sign-off
     - 3.421 mW (run 023)
     - 3.712 mW (run 025)

Sign-off's leakage of release 2.0 is what the two sums predicted,
3.421 x 3.942 / 3.635 = 3.71 mW. The SLVT cells of run 024 are 10.6% of
the cells and 28% of the leakage. As LVT cells of the same kinds they
would leak 0.175 mW, so they add 0.94 mW. At the limit of 25%, with the
trial's mean of 0.124 uW for each SLVT cell, they would leak about 2.6 mW
(an estimate).

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Sign-off measures the workload's power at SS on the routed layout, and the
static drop from it. In run 025 its testbench ran the workload at 0.612 ns,
the period of the design description, and its power check states that the
workload runs ``clk`` at 0.612 ns and that mode ``func`` signs it off at
0.6121 ns. The parts are sign-off's own, and each total is its sum of the
unrounded parts.

.. list-table:: Workload power and drop at SS
   :header-rows: 1

   * - Part
     - Release 1.4 at 673.4 ps (run 023)
     - Release 2.0 at 612.1 ps (run 025)
   * - Internal
     - 95.840 mW
     - 105.007 mW
   * - Switching
     - 6.400 mW
     - 6.753 mW
   * - Clock network, within the two above
     - 11.20 mW
     - 11.48 mW
   * - Leakage
     - 3.421 mW
     - 3.712 mW
   * - Added to the SRAMs, 2.0 mW each
     - 36.0 mW
     - 36.0 mW
   * - Total
     - 141.66 mW
     - 151.47 mW
   * - Static drop, VDD
     - 1.34% (8.43 mV)
     - 1.70% (10.74 mV), at ``clkbuf_5_2__f_clk``
   * - Static drop, VSS
     - 1.63% (10.3 mV)
     - 1.62% (10.23 mV)

Release 2.0 stays within the limit of 2% (12.6 mV) on both rails, and VDD
is now the worse one. Each SRAM draws 4.53 mW from its Liberty and 6.53 mW
with the addition, above the 6.1 mW that section Power grid sizes the grid
for. Like release 1.4's, these figures rest on the SRAMs' typical Liberty
and the added 2.0 mW, so they are estimates in that respect. The project's
own measurement of the same workload at 612.1 ps (``make
report-power-corners``) gives 153.6, 160.1 and 172.9 mW at SS, TT and FF
on run 025's layout, 1.4% above sign-off at SS.

The chip's grid adds its own drop to the macro's. The share that the macro
leaves the chip falls from 12.6 - 10.3 = 2.3 mV with release 1.4 to
12.6 - 10.74 = 1.86 mV, and on VDD alone from 4.17 to 1.86 mV. The chip's
own drop under the macro also rises with the macro's current, by
151.47 / 141.66 = 1.069. A chip grid that met release 1.4's share can
therefore fail with release 2.0, so the chip swaps the views and checks its
own drop again against the new share and the new power (Alkanet-QNT
integration notes, section Release 2.0).

Utilization
~~~~~~~~~~~

The die is fixed, so the netlist at 612.1 ps must fit release 1.4's core of
43,312.6 um2 with its repair and the spare groups. Release 1.4 keeps
release 1.0's placement (run 012).

.. list-table::
   :header-rows: 1

   * - Point
     - Release 1.4
     - Release 2.0
   * - Floorplan, flops counted as scan flops
     - 61.78% (run 012)
     - 61.57% (runs 024 and 025), within 1% of the 62% target
   * - Placed
     - 62.40% (run 012)
     - 62.51% (run 024)
   * - After the capture stage, before the spare groups
     -
     - 63.80% (run 025)
   * - Spare groups
     - 89.973 um2 (run 019)
     - 93.502 um2, 0.216% of the core (run 025)
   * - Sign-off
     - 64.19% (run 023)
     - 64.02% (run 025)

The spare stage and sign-off count the same 64.02% on the final layout. The
placer's count of the trial after the timing ECO,
(13,113.0 + 14,597.4) / 43,312.6 = 64.0%, counts the fixed taps and SRAMs
as well and stood about 0.2% above the 63.80% that run 025 reads after
the capture stage.

Timing models
~~~~~~~~~~~~~

Release 2.0's models come from its own layout and extraction, and every
boundary arc must again lie within 10 ps of the macro at SS, TT and FF in
the mode that times it. No figure of release 1.4's boundary check carries
over. Release 1.4's check had the setup of ``ring_rst_n`` in ``capture``
7.0 ps off at SS (release 1.3 9.6 ps), and its worst capture arc, the setup
of ``rst_n``, 8.9 ps off. In release 2.0 the first stage of the ring reset
synchronizer sits next to its pin again, and the capture-mode hold stage
adds hold delay on the reset pins' paths, so the arcs of both reset pins
come from a new layout. The boundary check of ``make fast-views`` ran on
run 025's models.

.. list-table:: Boundary check of release 2.0 (run 025), ps off the macro
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - Worst in ``func`` (clock to ``lvl_valid``)
     - 3.05
     - 1.60
     - 1.20
   * - Worst in ``capture`` (setup of ``rst_n`` to ``clk``)
     - 7.46
     - 5.55
     - 5.16
   * - Setup of ``ring_rst_n`` in ``capture``, worst edge
     - 0.35
     - 0.34
     - 0.31
   * - Release 1.4, worst in ``capture`` (run 023)
     - 8.9
     - 6.3
     - 4.8

Every corner compared 966 of the 972 arcs, 1,736 in ``func`` and 1,912 in
``capture``, with none over 10 ps, and the six that no mode times were
named as before. A copy of the SS model with the capture setup of ``rst_n``
moved by 20 ps fails at that arc alone. The setup arc of ``ring_rst_n`` in
``capture`` is 1,083.2 ps at SS, within its budget of 1.6 ns.

RTL changes
~~~~~~~~~~~

The trial calls for no change of the RTL. Every unit closes at SS in run
024, the QP loop included, with margin: on the router's extraction the
worst end of each unit lies between +9.1 and +57.5 ps and every output
keeps +7.7 ps, and sign-off's extraction reads +11.5 ps at its worst.
Release 2.0's RTL is therefore release 1.4's, the patches of releases 1.1,
1.3 and 1.4 applied to a copy, with one more patch
(``fast/release_2_0.patch``). That patch sets the revision to 0x20 in the
RTL, the reference model and the testbench, and the clock of the design
description to 612.1 ps. Release 2.0's RTL is frozen at commit f1fa151,
which added the patch, and no later commit changes it or the patches
before it. The revision field keeps its tie pairs (section
Revision field), and the spare check reads 0x20 from their wiring (run
025).

The testbench keeps release 1.4's default period of 673.4 ps, and ``make
bench`` passes it only the run and the seed. Release 2.0's runs therefore
give the period as ``+period_ns=0.6121``, so that the crossing and reset
runs see the new ratio of the two clocks. ``make fast-bench-clock`` runs
all 12 runs of release 2.0's copy so and fails any run whose log does not
state "core period 0.6121 ns". Its failing case, ``make
fast-bench-clock-fault``, runs ``malformed`` at the default period and
passes only if the check fails. Both run in CI. In run 025 the 12 runs
passed at 612.1 ps, the workload at 128.00 cycles a candidate, and the
failing case failed on its run at 0.6734 ns. Sign-off's testbench takes
the period from the design description (section Power and static drop),
and the project's power measurement gives it as a plusarg.

Because release 2.0 is synthesized from the RTL, the eight flip-flops of
``ERROR_ADDR`` are scan flops like every other register. Run 025 stitched
all 17,895 registers into the 17 chains, and its chain description lists
17,895 scan flops and no non-scan cell, with the 106 spare flip-flops of
the groups tied off on no chain. Release 2.0 is therefore full scan.

The cycle counts are release 1.4's, so the latencies in ns fall with the
period.

.. list-table:: Latency and throughput
   :header-rows: 1

   * - Figure
     - Cycles
     - Release 1.4 at 673.4 ps
     - Release 2.0 at 612.1 ps
   * - Record after the last candidate-buffer read, the RTL's chain
     - 23
     - 15.49 ns
     - 14.08 ns
   * - The same, bound
     - 28
     - 18.86 ns
     - 17.14 ns
   * - One 32x32 candidate, sustained
     - 128
     - 86.20 ns
     - 78.35 ns
   * - Ring hop, ``ring_clk`` cycles
     - 2
     - 8.0 ns
     - 8.0 ns

Layout flow of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 builds in its own folder, ``build/fast``, from its patched copy
of the RTL in ``build/fast/src``. From release 2.1 on, the same targets build
release 2.1 there (see Release 2.1), and release 2.0's own configuration,
``signoff/qnt_fast.toml``, runs at commit ea23f76. ``make fast-synth`` synthesizes it with
``constraints/qnt_fast_func.sdc``, which sets the period and reads release
1.0's functional constraints, and ``make fast-report`` and ``make
fast-backend`` run the layout stages into ``build/fast/flow``. The settings
file ``fast/settings.tcl`` is read over release 1.0's stage settings. It
fixes the die at 266.004 x 166.320 um, which the floorplan then takes
instead of sizing one from the netlist, and holds the settings of the two
stages that release 2.0 adds. The sign-off configuration takes the locked
limits of the fast grade.

The stages run in this order:

#. ``floorplan``, ``pdn``, ``tap``, ``scan_swap`` and ``place``, release
   1.0's scripts, with the die that the settings file fixes;
#. ``stitch``, ``cts``, ``grt``, ``drt`` and ``eco``, release 1.0's
   scripts;
#. ``capture``, the capture-mode hold stage;
#. ``spares``, which builds the spare groups, fills the rows and writes the
   final layout, from which the GDS is made.

Every stage from the floorplan to the timing ECO is release 1.0's script,
shared unchanged in its output. A shared script gains a setting only where release 1.0's value leaves its
output as it was (the fixed die empty, no speed-grade settings file). With
the settings of commit f1fa151, release 1.0's netlist and placed DEF come
out byte-identical.

The capture-mode hold stage (``flow/capture.tcl``) times ``capture`` on the
router's extraction at SS and FF. Release 1.0's flow times ``func`` only,
and release 1.2 repaired capture hold by an ECO on release 1.1's layout
(section Release 1.2 ECO), which a layout built afresh does not have. Run
024 therefore missed capture hold at the kinds of endpoint that release 1.1
missed. Three scan enables of ``u_level_buf.rd_data`` hang on the
``scan_en`` port's own net and see the tester's change first (-68.4 ps at
SS). The first stage of the core reset synchronizer misses by 24.2 ps at
SS and 26.3 ps at FF, and at FF the first stage of the ring reset
synchronizer misses by 3.7 ps and scan enables one buffer into the enable
tree by up to 12.8 ps. Sign-off's port buffer rule fails on ``scan_en``
too, because it switches in ``capture``. The stage moves every scan enable
on the port's net behind one ``BUFx4`` at the port, repairs every end that
misses hold at SS or FF to a margin of 12 ps, mends the slew that its hold
cells cause, and routes the nets that it touched again.

.. list-table:: Capture-mode hold stage (run 025), ps on the router's extraction
   :header-rows: 1

   * - Figure
     - Before the stage
     - After the stage
   * - ``capture`` hold at SS, FF
     - -70.5, -57.8
     - +29.0, +12.1
   * - ``capture`` setup at SS, FF
     - +27.2, +114.5
     - +34.0, +118.0
   * - ``func`` setup at SS
     - +9.1
     - +9.1
   * - Cells, SLVT
     - 85,026, 9,019
     - 85,039, 9,021

The stage moved the three scan enables behind the port buffer, found 44
ends under its margin and repaired them with 12 hold buffers, resized two
cells for slew, and routed 26 nets again with no router violation, 14
cells changed in all. On the final layout sign-off reads ``capture`` hold
of +27.7, +17.5 and +11.6 ps at SS, TT and FF, and its electrical checks,
the port buffers among them, pass (run 025).

The spare groups are not made by an ECO either, because release 2.0 has no
ECO history. The last stage (``flow/spares.tcl``) builds them on the routed
layout by the rules of section Spare cells and metal-only changes, after
every repair, so that the reach is measured on the registers' final places.
It seeds 16 groups in the units, adds a group at the farthest register
until every register is within 30 um of a tie cell, puts each group on the
most open ground near its target, routes the tie nets, and fills the rows.
It also moves the tie cells of each revision bit side by side, which the
placer had set up to 62 um apart.

.. list-table:: Spare groups
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 019)
     - Release 2.0 (run 025)
   * - Groups
     - 51, 16 seeded and 35 added
     - 53, 16 seeded and 37 added
   * - Spare cells, area
     - 765, 89.973 um2
     - 795, 93.502 um2 (0.216% of the core)
   * - Farthest register from a tie cell
     - 29.59 um
     - 29.97 um (``u_read_ctrl.lane_coef[54]``)
   * - Widest group, limit 5 um
     - 4.32 um
     - 3.94 um
   * - ``clk`` data inputs that reach their nearest group through a
       ``NAND2xp5`` within their own slack
     - 85.7%
     - 80.7% (13,605 of 16,861)

In run 025 the stage moved 12 revision tie cells beside their pairs,
routed 57 nets, the 53 tie nets and 4 revision nets, with no router
violation and no open net, and left ``func`` at +9.1 ps setup at SS and
+12.1 ps hold at FF on the router's extraction, with ``capture`` hold at
+12.1 ps. The spare check passes and fails on each of its failing cases (the first group
removed, the last group removed, two tie nets joined). The faster clock
leaves less slack for a detour: every ``ring_clk`` input and 50.1% of
``u_cost``'s still reach a spare within their slack, and in the QP tracker
the least margin is -69.0 ps, at ``left_qp[1]`` with 11.5 ps of slack and
a group 11.0 um away, so the tracker's limits of section Fixes near the QP
tracker stand.

Release 2.1
-----------

Release 2.1 is release 2.0 with two faults at the ports mended. It keeps
release 2.0's core clock of 1.6335 GHz, release 1.4's footprint and every
target of section Fast speed grade, and it is synthesized and laid out
again from its RTL with release 2.0's flow, two stages of which repair
more (see Layout flow of release 2.1). Every cycle count, register and
refusal is release 2.0's.

.. list-table:: What release 2.1 changes
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - Skip transfer with ``coef_cand`` other than 0, or with ``coef_last``
       = 0
     - error record
     - skip record (section Transfers)
   * - Weight word met by a core reset that the ring domain misses
     - can land in the bank that ``BANK`` names, which serves
     - lands in the bank that ``BANK`` did not name when 0x17 was
       accepted, or nowhere (section The crossing)
   * - ``ID`` after reset
     - 0x514E5420
     - 0x514E5421

RTL changes
~~~~~~~~~~~

Release 2.1's RTL is release 2.0's with one more patch,
``fast/release_2_1.patch``, applied to the same copy:

* ``qnt_coef_in`` leaves a skip beat's ``coef_last`` and ``coef_cand`` out
  of the transfer checks. The origin check and the first-after-reset rule
  still apply to it, and the check of ``coef_comp`` = 3 already left skips
  out.
* ``qnt_ring`` holds the word's bank, the complement of ``BANK``, in
  ``xfer_weight_bank`` beside the word's address when the transfer starts.
  It is held data of the crossing like the address, listed with it in the
  sign-off configuration, and the testbench's held-data check covers it.
* ``qnt_cfg_rx`` takes the bank with the word (``wt_bank``), and
  ``qnt_weight`` writes the word into that bank and drops the matrix
  buffers held from it, where release 2.0 used the bank that the core did
  not read at the write.
* The revision is 0x21 in the RTL, the reference model and the testbench.

The ring domain accepts ``WEIGHT_DATA`` 0x17 only while ``BANK`` equals the
core's bank as it sees it, so the word's bank is the one that the core does
not read, except after a core reset that the ring domain has not seen. Then
the core reads bank 0 until the next row start while ``BANK`` is 1, and a
word for bank 0 lands in the bank that the core reads. No block reads a
matrix in that window: the reset clears the core's record of a received
configuration, ``coef_ready`` waits until the configuration has been sent
again, and the ring domain sends it only after the word's handshake has
ended. Run 027 measured the first fetch after the word at 57 ``clk`` cycles
or more (62 at 612.1 ps).

The same patch carries the model's change, in which the ring gives each
word the bank that ``BANK`` does not name, and two new runs of the
testbench, ``skip_fields`` and ``bank_reset``, with their case files
``tests/cases/skip_fields.txt`` and ``tests/cases/bank_reset_sweeps.txt``.
Sign-off's testbench takes at most 12 runs, so the run ``malformed`` also
plays ``skip_fields``, and the run ``ring`` also plays ``bank_reset``.

* ``skip_fields`` plays 16 skips with hand-worked records, with
  ``coef_cand`` 1 to 3, ``coef_last`` 0, ``coef_cand_last`` 0,
  ``coef_comp`` 3, every size and list and a VVC row start, each followed by
  a block, three of them skips that must still be errors (the origin outside
  the CU, no row start after a core reset). Random rows then make 40% of
  the CUs skips with those fields drawn at random.
* ``bank_reset`` loads bank 0 while bank 1 serves and sweeps a core reset
  of two, three and four ``clk`` cycles in steps of 0.5 to 0.6 ns from 14 ns
  before the word's request to 4 ns after it, at three phases between the
  clocks, with five resets of 60 cycles. It times each reset from ports
  alone, and checks that the row-start block and the block after it read
  bank 1's old word, that ``STATUS`` reads 0x01, and that the word written
  again serves from bank 0.

Both runs pass on release 2.1's RTL and fail on release 2.0's (run 027,
whose record gives the points at which they fail).
``make fast-bench-mutants`` puts each of release 2.0's two faults back into
release 2.1's copy (``tests/faults/skip_fields_checked.patch``,
``tests/faults/bank_at_write.patch``) and passes only when its run fails.

Layout flow of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 runs release 2.0's stages in release 1.4's fixed die. Its
synthesis at 612.1 ps gives 72,674 cells where release 2.0's gave
70,373, with the estimate missing the clock by 90 ps against 35
ps. The difference comes from synthesis, which relaxes the whole clock to
its worst path, so that a change of a few cells moves every unit by tens of
ps: a variant of release 2.1's RTL gave 74,309 cells and missed by 68 ps
(run 027).
Two stages repair more than in release 2.0:

* The timing ECO repeats its repair and routing on the last round's
  extraction up to ``eco_rounds`` times. Release 1.0 keeps one round, and its
  layout comes out byte-identical. The fast grade takes two, because the
  first round left ``func`` setup at +2.9 ps on the router's
  extraction.
* The capture stage repairs ``capture`` setup at SS before hold. Only this
  mode times the ``scan_en`` tree against the tester's budget, and a tree
  that the placement repairs had built missed it by 14.7 ps before the port
  buffer and by 55.2 ps after it (run 027). The stage then repairs hold once
  more on a fresh extraction if an end still misses, because the new wires
  at the port buffer read up to 13.5 ps less hold delay once routed than the
  repair's estimate of them.

.. list-table:: Layout flow of release 2.1 (run 027), ps at SS on the router's extraction unless named
   :header-rows: 1

   * - Figure
     - Release 2.0 (runs 024 and 025)
     - Release 2.1
   * - ``func`` setup after routing
     - -21.8
     - -43.3 (TNS -23,598.5)
   * - ``func`` setup after the timing ECO, by round
     - +9.1 (one round)
     - +2.9, then +9.0
   * - ``capture`` setup at SS before the capture stage, after its setup
       repair, after routing
     - +27.2, none, +34.0
     - -16.0, +16.4, +48.9
   * - ``capture`` hold at FF before the stage, after each round
     - -57.8, +12.1
     - -52.1, -0.6, +12.6
   * - Cells after the spare groups, SLVT
     - 85,039 before the groups, 9,021
     - 87,355, 8,278 (9.5%)
   * - Spare groups, farthest register
     - 53, 29.97 um
     - 52 (16 seeded, 36 added), 29.97 um

The footprint check compares release 2.1's abstract with release 1.4's
footprint, ``checks/footprint/release_1_4.lef``: release 1.4's abstract
without its obstructions, written by ``checks/footprint/footprint_lef.py``
from ``make eco14-views`` at commit ea23f76. The testbench on the routed
netlist refuses release 2.0's synthesized netlist, on ``ID`` and on the
new runs' mismatches alone.

The ECO scripts and configurations of releases 1.1 to 1.4, the detour trial
near the QP tracker and release 2.0's configuration stay in the tree,
outside the build and CI, and run at commit ea23f76. Release 2.1's layout
needs none of them.
