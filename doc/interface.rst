Alkanet-QNT interface guide
===========================

Alkanet-QNT takes candidate transform blocks on its west edge, quantizes every
candidate and picks one winner for each block. For every block you receive one
result record on the east edge, and for every coded winner one stream of
levels. Each copy of the macro is configured through a register ring that
enters on its south edge and leaves on its north edge on its own clock, so
the copies of a column form one ring.

The block specification gives the arithmetic, the transfer format, the QP
tracking and the weight layout, and this guide refers to its sections by
title. Here you find what you see at the pins and registers, cycle by cycle,
and what happens wherever two requests meet on one register, bank or port.
The guide covers releases 1.0 to 2.1. Release 1.0 and release
1.1 differ only in the register values that a write may carry (see
Registers). Release 1.2 behaves as release 1.1 at every pin and register,
and adds a timed scan capture procedure (see Scan and test). Release 1.3
behaves as release 1.2 except that ``ID`` reads its release number (see
Telling the releases apart). Release 1.4 behaves as release 1.3 and adds
the register ``ERROR_ADDR`` (see Changes in release 1.4). Release 2.0
behaves as release 1.4 at a faster core clock (see Changes in release
2.0), and release 2.1 as release 2.0 with two faults at the ports mended
(see Changes in release 2.1). A rule that holds in some releases only
names them.

Every port other than the resets, ``scan_en`` and ``test_mode`` is sampled
or driven at a rising edge of its clock. A transfer
takes place at an edge where its valid (and, on the coefficient stream, its
ready) is 1. In this guide the core is the logic on ``clk`` and the ring
domain is the logic on ``ring_clk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Port
     - Dir
     - Use
   * - ``clk``
     - in
     - core clock, at mid-west
   * - ``ring_clk``
     - in
     - ring clock, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asynchronous

The frequencies and modes are listed in the specification's section Clocks,
resets and modes.

Each reset pin is sampled by a two-flop synchronizer in its own domain, for
assertion and release alike. The domain enters reset at the second rising
edge that samples the pin low (the entry edge) and leaves it at the second
rising edge that samples the pin high (the release edge). At the entry edge,
an output presented in the cycle that ends there is delivered, and an input
sampled there is taken but dropped with the logic behind it. After the entry
edge, up to and including the release edge, the domain takes and offers
nothing. The first edge at which it
can take or offer a transfer is the one after the release edge.

Any phase between the clocks is allowed, and ``clk`` must run at least as
fast as ``ring_clk``. ``ring_clk`` may stop while no packet is in flight and
``STATUS`` bit 3 is clear.

Both clocks must run while either reset is asserted, because every register
resets synchronously and the synchronizers need edges. A pulse that no rising
edge samples low is missed, so hold each reset pin low for at least two
periods of its own clock.

When ``test_mode`` is 1 the synchronizers are bypassed and each pin drives its
reset directly. You may change ``test_mode`` only while both resets are
asserted and ``scan_en`` is 0.

Coefficient stream
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Dir
     - Timing
   * - ``coef_valid``
     - in
     - every edge
   * - ``coef_ready``
     - out
     - driven from a register, ANDed with the registered core reset
   * - ``coef_data[127:0]``
     - in
     - every taken beat
   * - ``coef_cand``, ``coef_cand_last``, ``coef_last``, ``coef_size``,
       ``coef_comp``, ``coef_list``, ``coef_qp``, ``coef_x``, ``coef_y``,
       ``coef_qg_first``, ``coef_cu_last``, ``coef_cu_x``, ``coef_cu_y``,
       ``coef_cu_w``, ``coef_cu_h``, ``coef_ctu_first``, ``coef_row_first``,
       ``coef_above_qp``, ``coef_above_avail``, ``coef_skip``
     - in
     - the first beat of each candidate (``coef_last`` on every beat)

The widths and meaning of each field are in the specification's section
Ports. A beat is taken at a rising edge of ``clk`` where ``coef_valid`` and
``coef_ready`` are both 1. ``coef_ready`` does not depend on ``coef_valid`` in
the same cycle, and you may raise or drop ``coef_valid`` at any time, because
only beats taken at a handshake count.

The order of beats, candidates and blocks, the skip transfer and the list of
malformed transfers are given in the specification's section Transfers. The
sideband is sampled on the first beat of each candidate, and ``coef_last`` is
checked on every beat. ``coef_above_qp`` and ``coef_above_avail`` are used
only on a row-start transfer in VVC.

A skip transfer ignores ``coef_last``, ``coef_cand``, ``coef_cand_last``,
the data, ``coef_qp``, size, component and list. The origin check and the
first-after-reset rule apply to a skip as they do to a block, so its
position must lie in its CU, and after a core reset the first transfer,
skip or block, must carry ``coef_row_first``. Releases 1.0 to 2.0 also
judge a skip's ``coef_last`` and ``coef_cand`` as on a block's first beat
and give it ``res_error`` = 1 when ``coef_cand`` is not 0 or ``coef_last``
is 0. With those releases, drive ``coef_cand`` = 0 and ``coef_last`` = 1
on every skip.

``coef_ready`` is 0 in these cases:

* while the core is in reset, and after the release edge until the core has
  taken its configuration from the ring domain (see Core reset);
* while both candidate buffer sets hold a block.

With 32x32 blocks of up to four candidates and no reset, ``coef_ready``
stays 1 and a beat is taken every cycle. Smaller blocks can fill both sets,
because a block's read waits until its weight matrix is loaded, a level slot
is free, and the previous block's read ended at least four cycles before.
The rate that you can count on for a run of equal small blocks is the rule
in the specification's section Throughput and latency.

Result records and level streams
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Dir
     - Meaning
   * - ``res_valid``
     - out
     - one record this cycle, ANDed with the registered core reset
   * - ``res_winner[1:0]``, ``res_qp[6:0]``, ``res_dqp[6:0]``,
       ``res_coded``, ``res_error``
     - out
     - the record, valid with ``res_valid``
   * - ``lvl_valid``
     - out
     - one beat of levels this cycle, ANDed with the registered core reset
   * - ``lvl_data[127:0]``
     - out
     - level k in bits 16k+15:16k, in the raster order of the input
   * - ``lvl_first``, ``lvl_last``
     - out
     - first and last beat of a stream

Every record and every beat is presented for exactly one cycle, and the east
side has no back-pressure. You must take a record in any cycle, a level beat
in any cycle, and a record and a beat in the same cycle. Records can leave in
consecutive cycles, and ``lvl_valid`` can stay low for any number of cycles
between two streams.

Every block and every skip transfer gets exactly one record, in the order in
which the blocks arrived. The fields of the record are as follows, with ``q``
the winner's luma QP and ``d`` its wrapped delta from the specification's
section Selection.

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 10 10 10 18

   * - Block
     - ``res_winner``
     - ``res_qp``
     - ``res_dqp``
     - ``res_coded``
     - ``res_error``
     - Level stream
   * - coded winner, group without a delta
     - winner
     - ``q``
     - ``d``
     - 1
     - 0
     - yes
   * - coded winner, group with a delta
     - winner
     - group QP
     - 0
     - 1
     - 0
     - yes
   * - uncoded winner
     - winner
     - group QP
     - 0
     - 0
     - 0
     - none
   * - skip transfer
     - 0
     - group QP
     - 0
     - 0
     - 0
     - none
   * - malformed, or no eligible candidate
     - 0
     - group QP
     - 0
     - 0
     - 1
     - none

Note that a coded winner at exactly the predicted QP codes a delta of 0, so
its ``res_dqp`` is 0 although its group has coded a delta from then on.

A stream carries the winner's levels in ``N*N/8`` beats, one every cycle from
``lvl_first`` to ``lvl_last``. Streams leave in the order of the coded
records, so the k-th coded record pairs with the k-th stream. A stream's
first beat leaves at least one cycle after its record.

Records may lead their streams by up to seven coded records. When the first
beat of the k-th stream leaves, at most the coded records up to the (k+7)-th
have left (a record in the same cycle counts as left), and uncoded and error
records may lie between them in any number.
You must therefore hold at least seven coded records, with the records
between them, while you wait for their streams.

The record leaves at most 28 cycles after the block's last read from the
candidate buffers. That read is not visible at the ports, so the bound is
checked by an assertion in the RTL. The specification, section Throughput
and latency, gives the cycles from the edge that takes a block's last beat
to ``res_valid`` for a block that finds no other block being read, and
which blocks fetch their weight matrix first.

Register ring
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - South (in)
     - North (out)
     - Clock
   * - ``ring_in_valid``
     - ``ring_out_valid``
     - ``ring_clk``
   * - ``ring_in_data[47:0]``
     - ``ring_out_data[47:0]``
     - ``ring_clk``

A packet has these fields.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Use
   * - 47:44
     - hop count
     - copies to pass before the addressed one
   * - 43
     - broadcast
     - 1 for every copy
   * - 42
     - write
     - 1 write, 0 read
   * - 41
     - executed
     - set by the copy that executes a unicast packet, and by every copy
       on a broadcast write
   * - 40
     - error
     - set by a refused write or a broadcast read
   * - 39:32
     - address
     - register address
   * - 31:0
     - data
     - write data, or the register that a read returns

Each copy registers ``ring_in_*`` at every rising edge of ``ring_clk``. In
the following cycle it handles the packet, and at the end of that cycle a
write takes effect and the result is loaded into the output register at the
north pins, which drives ``ring_out_*``. ``ring_out_valid`` is the output
register's valid ANDed with the registered ring reset. A packet therefore
takes two ``ring_clk`` cycles to pass a copy, and the ring never waits, so
you can inject one packet every cycle. An invalid packet leaves as an invalid
packet. A valid packet is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Packet on arrival
     - Packet on leaving
   * - unicast, hop count 0, executed 0
     - executed here, with executed set, data replaced by the register on a
       read, and error set if the write is refused
   * - unicast, hop count 0, executed 1
     - unchanged
   * - unicast, hop count above 0
     - hop count decremented
   * - broadcast write
     - executed here, with executed set, error set if the write is refused
       here, and hop count decremented if above 0
   * - broadcast read
     - executed nowhere, with error set and hop count decremented if
       above 0

Hop count h therefore addresses the copy h places north of the injection
point, with hop 0 for the first copy that the packet enters. An error bit that
arrives set stays set, and it does not stop a copy from executing the packet.
In a column of eight copies a unicast packet with hop count 8 to 15
leaves the column with executed = 0 and its hop count lowered by 8, and every
packet leaves 16 ``ring_clk`` cycles after it entered.

Registers
---------

Every register lives in the ring domain, so a packet completes in the cycle
after the copy samples it. A read returns the register as it was at the
start of that cycle, and a write is seen by a read sampled one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x514E5401, in release 1.3 0x514E5413, in release 1.4 0x514E5414,
       in release 2.0 0x514E5420, in release 2.1 0x514E5421
     - bits 31:8 block identification, bits 7:0 revision from release 1.3
       (see Telling the releases apart)
   * - 0x01
     - ``STATUS``
     - RO
     - see below
     - bits 4:0, see below
   * - 0x02
     - ``ERRORS``
     - RW
     - 0
     - bits 15:0, count of refused writes, saturating at 0xFFFF
   * - 0x03
     - ``ERROR_ADDR``
     - RO
     - 0
     - from release 1.4: bits 7:0, the address of the first refused write since
       ``STATUS`` bit 4 was last 0, and 0 while that bit is 0 (see Address
       of the first refusal); unlisted before release 1.4
   * - 0x04
     - ``LAMBDA``
     - RW
     - 0x100
     - bits 27:0, unsigned
   * - 0x05
     - ``CODEC``
     - RW
     - 0
     - bit 0, 0 HEVC, 1 VVC
   * - 0x06
     - ``GROUP``
     - RW
     - 3
     - bits 2:0, log2 of the quantization group size, written as the whole
       data word (see Accepted values)
   * - 0x07
     - ``SLICE_QP``
     - RW
     - 32
     - bits 6:0, signed
   * - 0x08
     - ``CHROMA_OFFSET``
     - RW
     - 0
     - bits 4:0 Cb offset, bits 12:8 Cr offset, each signed
   * - 0x09
     - ``BANK``
     - RW
     - 0
     - bit 0, the weight bank that the core is to read
   * - 0x0A
     - ``WEIGHT_ADDR``
     - RW
     - 0
     - bits 5:0, weight word address
   * - 0x10 to 0x17
     - ``WEIGHT_DATA``
     - WO
     - none
     - sub-word k at 0x10 + k is bits 32k+31:32k of the word, so it holds
       entry 2k in bits 15:0 and entry 2k+1 in bits 31:16; the sub-words
       and ``WEIGHT_ADDR`` keep their values until they are written again
   * - 0x40 to 0x52
     - ``CHROMA_TABLE``
     - RW
     - identity
     - entries 4i to 4i+3 in bits 6:0, 14:8, 22:16 and 30:24 of 0x40 + i,
       each signed

Bits that a register does not list read as 0 and are ignored on a write,
except that a ``GROUP`` write is judged on its whole data word. Reads of
``WEIGHT_DATA`` and of unlisted addresses return 0. The registers
``LAMBDA``, ``CODEC``, ``GROUP``, ``SLICE_QP``, ``CHROMA_OFFSET``, ``BANK``
and ``CHROMA_TABLE`` form the configuration. The meaning of each setting is
given in the specification's sections Quantizer arithmetic, QP tracking and
Weights.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Bit
     - ``STATUS``
     - Meaning
   * - 0
     - core bank
     - the bank that the core reads, as the ring domain sees it
   * - 1
     - bank change pending
     - ``BANK`` differs from bit 0
   * - 2
     - core in reset
     - the core's registered reset, as the ring domain sees it
   * - 3
     - crossing busy
     - a transfer to the core has not finished, or the core has not taken
       its configuration since its reset ended
   * - 4
     - sticky error
     - a write has been refused since ``ERRORS`` was last written

Bits 0 and 2 pass through two-flop synchronizers, so they follow the core
within three ``ring_clk`` cycles. Bits 1 and 3 are set at the edge of the
write that causes them. Bit 4 is 0 after a ring reset.

A core reset shows in bit 2 only. While bit 2 is set, bit 3 is set only
until a handshake that was under way has ended. From the cycle in which bit
2 clears, bit 3 is set until the core has taken its configuration again and
that handshake has ended (see Core reset). A core reset too short for bit 2
to show sets bit 3 in the same way. Bit 3 can therefore be clear during a
core reset, so before a write wait for bits 2 and 3 both to be clear.

A write to ``ERRORS`` is never refused. Any other write is refused in these
cases:

* ``STATUS`` shows the crossing busy or the core in reset (bit 3 or 2);
* the address is in ``WEIGHT_DATA`` (0x10 to 0x17) and ``STATUS`` shows a
  bank change pending (bit 1);
* the address is unlisted, or the register is ``ID``, ``STATUS`` or
  ``ERROR_ADDR``;
* the value is one that the register does not accept (see Accepted values),
  which in release 1.0 can happen only on ``GROUP``.

The first case covers ``WEIGHT_ADDR`` and the sub-words at 0x10 to 0x16 as
well, although they start no transfer, because they are assembled in the
held data that a transfer carries. A refused write changes no register
that it addresses and starts no transfer. Its packet leaves with the
executed and error bits set, it counts in ``ERRORS``, it sets ``STATUS``
bit 4 and, from release 1.4, it may record its address in ``ERROR_ADDR``.
Every case has this same outcome, so the packet does
not tell you which case refused the write. A write to ``ERRORS`` of any
value clears the count and bit 4.

Address of the first refusal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4, ``ERROR_ADDR`` tells you which write a copy refused first.
Its bits 7:0 hold the address field (packet bits 39:32) of the first write
that the copy refused since its ``STATUS`` bit 4 was last 0, and bits 31:8
read 0. While bit 4 is 0 the register reads 0. The address is recorded at
the edge at which the refusal sets bit 4, so a read sampled one cycle after
the refused write returns it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event at the copy
     - ``ERROR_ADDR`` afterwards
   * - refused write while bit 4 is 0
     - the write's address
   * - refused write while bit 4 is 1
     - unchanged
   * - write to ``ERRORS``
     - 0, because bit 4 is cleared
   * - ring reset
     - 0, because bit 4 is cleared
   * - core reset alone
     - unchanged
   * - accepted write, read, broadcast read
     - unchanged

After a write to ``ERRORS`` or a ring reset, the next refusal is recorded
again. A read is never refused and records nothing, even a read of an
unused address, which returns 0 without the error bit.

``ERROR_ADDR`` is read-only. A write to 0x03 is refused like any other
write to a read-only register, and when it is the first refusal, the
register records 0x03.

A broadcast write is judged in each copy (see Accepted values), and each
copy that refuses it records it if it is that copy's first refusal. A
broadcast read sets the error bit of its packet, but it neither counts in
``ERRORS`` nor sets bit 4, so it records nothing. Read ``ERROR_ADDR`` of
each copy with a unicast packet.

A refused write in the packet that a copy sampled one edge before its ring
reset entry edge follows the rule for that packet (see Ring reset). After
the reset the register reads 0, because bit 4 is 0.

Accepted values
~~~~~~~~~~~~~~~

Release 1.1 refuses a write whose value lies outside what its register
accepts, as listed below. The value of a field is its listed bits, read as
an unsigned number or, for a signed field, as a two's-complement number of
the field's width. Bits outside the listed fields stay ignored, so a
``SLICE_QP`` write of 0x74 and one of 0xFFFFFFF4 both give -12. ``GROUP`` is
the exception. In both releases its whole 32-bit data word is compared,
unsigned, with the accepted range, so a write of 0x104 is refused although
its bits 2:0 read 4. When one field of a write is out of range, the whole
write is refused.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Register
     - Value judged
     - Accepted in release 1.1
   * - ``ERRORS``
     - none
     - every write
   * - ``LAMBDA``
     - bits 27:0, unsigned
     - every value
   * - ``CODEC``
     - bit 0
     - 1 always, 0 only while ``SLICE_QP`` holds -12 to 51
   * - ``GROUP``
     - the whole data word, unsigned
     - 3 to 6, as in release 1.0
   * - ``SLICE_QP``
     - bits 6:0, signed
     - -12 to 51 while ``CODEC`` holds 0 (HEVC), -12 to 63 while it holds 1
       (VVC)
   * - ``CHROMA_OFFSET``
     - bits 4:0 and bits 12:8, each signed
     - each offset -12 to 12
   * - ``BANK``
     - bit 0
     - every value
   * - ``WEIGHT_ADDR``
     - bits 5:0, unsigned
     - every value
   * - ``WEIGHT_DATA``
     - bits 31:0
     - every value
   * - ``CHROMA_TABLE``
     - the four entries, each 7 bits signed
     - each entry -12 to 63, under either codec

``SLICE_QP`` is judged against the copy's ``CODEC`` register as it stands at
the write, whatever codec the core has committed, and a ``CODEC`` write is
judged against the copy's ``SLICE_QP``. The two registers therefore stay
consistent after every accepted write, and the configuration that a copy
sends to the core is always legal. To use a slice QP above the HEVC range,
write ``CODEC`` with 1 first. To return to HEVC, first write a slice QP in
the HEVC range, and then ``CODEC`` with 0. The same order applies when you
write the configuration again after a ring reset, which returns ``CODEC``
to 0.

``WEIGHT_DATA`` is never refused for its value, because word 63 and entries
8 to 15 of word 62 are unused and may hold anything, and every 16-bit entry
gives a defined step product (see the specification's section Weight and
step product).

A broadcast write is judged in each copy on that copy's own registers. A
broadcast ``CODEC`` write of 0 can therefore be taken by some copies and
refused by others. Its packet returns with the error bit set if any copy
refused it, so read ``CODEC`` or ``ERRORS`` in each copy to find out which.

Release 1.0 checks the value of ``GROUP`` only. The outcome of any other
value outside the ranges above is not specified, so with release 1.0 you
must write only values in range.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is release 1.0 with a functional ECO of the ring's write checks.
For firmware it differs in these ways:

* Every write that release 1.0 took with a value outside the accepted values
  above is refused by release 1.1. ``GROUP`` is checked as before.
* The refusal is the same as release 1.0's other refusals, and nothing in the
  packet tells it apart from a refusal for a busy crossing. A value out of
  range is refused however often you write it again, so a loop that retries
  on the error bit must check the value first or limit its retries.
* Reads, the other refusals and ``ERRORS`` are unchanged, and ``ID`` still
  reads 0x514E5401.

The registers do not tell the two releases apart. Firmware that writes only
the values listed in Accepted values, in the order given there, sees the
same outcome on both releases and does not need to know which one it runs
on. Where you need the release of a chip, take it from the chip's own
records.

Changes in release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is release 1.3 with the register ``ERROR_ADDR`` at 0x03 (see
Address of the first refusal), made by a change of metal alone. For
firmware it differs in these ways:

* ``ID`` reads 0x514E5414.
* A read of 0x03 returns the address of the first refused write while
  ``STATUS`` bit 4 is set. In release 1.3 and earlier, 0x03 is unlisted and
  reads 0.
* A write to 0x03 is refused in every release, and release 1.4 records it.

Every other register, refusal and count is release 1.3's. Because 0 is also
what ``ERROR_ADDR`` reads when nothing was refused, check that ``ID`` reads
0x14 or above in bits 7:0 before you rely on the register.

Changes in release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is release 1.4 synthesized again from its RTL for a core clock
of 1.6335 GHz, a period of 612.1 ps (specification, section Fast speed
grade). For firmware it differs in one way:

* ``ID`` reads 0x514E5420.

Every register, refusal and count is release 1.4's, ``ERROR_ADDR``
included, and so is every cycle count of this guide. Only the times in ns
fall with the period:

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
     - Release 1.4 at 673.4 ps
     - Release 2.0 at 612.1 ps
   * - Record after the block's last candidate-buffer read, at most
     - 28
     - 18.86 ns
     - 17.14 ns
   * - One 32x32 candidate, sustained
     - 128
     - 86.20 ns
     - 78.35 ns

The ring keeps its own clock, so a ring hop and every ``ring_clk`` count
take the same time as before. In scan, the eight flip-flops of
``ERROR_ADDR`` are scan flops on the chains like every other register (see
Scan and test).

Changes in release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is release 2.0 with two faults at the ports mended, laid out
again from its RTL at the same core clock and in the same footprint. For
firmware and for the coefficient stream it differs in these ways:

* ``ID`` reads 0x514E5421.
* A skip transfer is no longer judged on ``coef_last`` or ``coef_cand``
  (see Coefficient stream). Release 2.0 gives a skip with ``coef_cand``
  other than 0 or with ``coef_last`` = 0 an error record.
* A weight word carries its bank from the ring domain, so a core reset that
  meets it cannot send it into the serving bank (see Configuration and
  weights).

Every register, refusal, count and cycle of this guide is release 2.0's.
A source that already drives skips as release 2.0 asks, and that holds the
core reset long enough for the ring domain to see it, sees no difference
but ``ID``.

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 on, the low byte of ``ID`` is a revision field that holds
the release number in BCD, the major number in bits 7:4 and the minor
number in bits 3:0. Bits 31:8 read 0x514E54 in every release, and the field
cannot be written.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Release
     - ``ID``
     - Bits 7:0
     - What firmware sees
   * - 1.0
     - 0x514E5401
     - 0x01
     - checks the value of ``GROUP`` only
   * - 1.1
     - 0x514E5401
     - 0x01
     - refuses every value outside Accepted values, and counts it in
       ``ERRORS``
   * - 1.2
     - 0x514E5401
     - 0x01
     - as release 1.1
   * - 1.3
     - 0x514E5413
     - 0x13
     - as release 1.2, with the revision field
   * - 1.4
     - 0x514E5414
     - 0x14
     - as release 1.3, with ``ERROR_ADDR``
   * - 2.0
     - 0x514E5420
     - 0x20
     - as release 1.4, at a core clock of 1.6335 GHz
   * - 2.1
     - 0x514E5421
     - 0x21
     - as release 2.0, with the skip and weight bank faults mended

To find the release, read ``ID`` and check that bits 31:8 read 0x514E54.
Bits 7:0 then give the release number, such as 0x13 for release 1.3,
0x14 for release 1.4, 0x20 for release 2.0 and 0x21 for release 2.1, and a
later release reads
its own number. The value
0x01 means release 1.0, 1.1 or 1.2, which have no field, because no
release has the major number 0.

Compare bits 31:8 alone when you identify the block. Firmware that
compares the whole of ``ID`` with 0x514E5401 rejects releases 1.3 and
later, and firmware that compares it with 0x514E5414 or 0x514E5420 rejects
the releases after, so update it before it runs on a chip of a newer
release.

Releases 1.0, 1.1 and 1.2 read alike. Releases 1.1 and 1.2 differ from
release 1.0 only in the values that a write may carry (see Changes in
release 1.1), and from each other in nothing that firmware can see. A write
of a value out of range would show the first difference, but release 1.0
takes such a write with an outcome that this guide does not specify, so
the guide gives no such probe. For these three releases, take the release
from the chip's own records.

Configuration and weights
-------------------------

An accepted configuration write updates its register and sends the whole
configuration to the core. A write to ``WEIGHT_DATA`` at 0x17 sends the
assembled word with the address in ``WEIGHT_ADDR``. Either one sets
``STATUS`` bit 3 at its edge, and the bit clears when the handshake with the
core has ended. That takes several ``ring_clk`` cycles, and the exact count
depends on the phase between the clocks. Because every write but one to
``ERRORS`` is refused while bit 2 or 3 is set, you must either read
``STATUS`` and wait for bits 2 and 3 to be clear before the next write to
the copy, or check the error bit of each returned packet and write again.
In release 1.1 write again only a value that the register accepts, because
any other value is refused every time (see Accepted values).

A request that sees no acknowledge for 16 ``ring_clk`` cycles is dropped.
This happens only around a core reset, which can be too short for the ring
domain to see. A dropped configuration is sent again when the core leaves
reset, and a dropped weight word may or may not have been written, so you
must write it again (see Core reset).

The core keeps the configuration it receives and commits it at read starts
in the candidate buffers. Lambda is committed at the read start of every
block, and every other setting at the read start of a block with
``coef_row_first``. A skip transfer commits in the same way, in its place in
the block order. At the ports this means:

* a block whose first beat is taken after the transfer has ended uses the new
  lambda;
* the first row-start block whose first beat is taken after the transfer has
  ended uses the new codec, group size, slice QP, chroma offsets, chroma table
  and bank, and the blocks between the transfer and that block use the old
  ones;
* a block whose record has left before the write reached the copy used the
  old configuration;
* a block between these used either the old or the new value, and the order
  is free.

To avoid the free cases, write the configuration while no block is in flight,
or change only the row settings and let the next row start take them.

A weight word is written into the bank that ``BANK`` does not name when
``WEIGHT_DATA`` 0x17 is accepted, which is the bank that the core does not
read. The word carries that bank across the crossing, so a core reset that
meets it cannot send it into the bank that ``BANK`` names: the word lands
in the other bank, or nowhere if its request is dropped. The words and
entries of a bank are laid out as in the specification's section
Weights. To load a new scaling-list set and use it, do the following:

1. Read ``STATUS`` and wait for bits 1, 2 and 3 to be clear.
2. For each word, write ``WEIGHT_ADDR``, then ``WEIGHT_DATA`` at 0x10 to 0x17
   in any order with 0x17 last, and wait for bits 2 and 3 to be clear
   before the next word's first write.
3. Write ``BANK`` with the bank just loaded (the complement of ``STATUS``
   bit 0).
4. The core starts to read the new bank at the next row-start block, and
   ``STATUS`` bit 1 clears within three ``ring_clk`` cycles after that. Only
   then can you load the other bank.

While no blocks arrive, the core does not change its bank and bit 1 stays
set. Both banks keep their contents through a core reset.

Releases 1.0 to 2.0 choose the bank in the core, when the word is written,
as the bank that the core does not read at that moment. A core reset of a
few ``clk`` cycles, which the ring domain can miss, returns the core's bank
to 0 until the next row start while ``BANK`` is 1, and a word for bank 0
that the core takes after such a reset then lands in bank 1, the bank that
serves (specification, section The crossing). No error, count or status bit
shows it, and the word written again after the reset goes to bank 0. With
those releases, hold ``rst_n`` low for at least 60 ``clk`` cycles whenever
a weight word may be in flight, so that the ring domain sees the reset, or
write no weight word while a core reset can occur.

Scan and test
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - South (in)
     - North (out)
     - Use
   * - ``scan_in[15:0]``
     - ``scan_out[15:0]``
     - core scan chains on ``clk``
   * - ``scan_in_ring``
     - ``scan_out_ring``
     - ring scan chain on ``ring_clk``
   * - ``scan_en``
     - ``scan_en_out``
     - scan enable, passed through without a register
   * - ``test_mode``
     - ``test_mode_out``
     - test mode, passed through without a register

``scan_en_out`` and ``test_mode_out`` follow their inputs within 0.25 ns at
the SS corner, the share of one copy in the capture budget. ``scan_en``
also drives the test enable of every clock gate. In the ``shift`` mode both
clocks run at 200 MHz with ``scan_en`` and ``test_mode`` at 1. Every chain ends in a lockup latch on its own clock, so its output
changes half a period after the rising edge. Until the chains are stitched,
the scan outputs are tied low in the RTL.

Change ``test_mode`` only as section Clocks and resets allows, and after
it changes wait 20 ns before the next clock edge that must see the new
level. The clocks may run at the shift rate or stop meanwhile. The
specification, section Scan test, derives this wait from the column.

To scan the macro, keep ``scan_en`` at 0, assert both resets, set
``test_mode`` to 1, wait 20 ns, release both resets, and then shift with
``scan_en`` at 1, keeping the resets released while the chains shift, as
the ``shift`` mode is timed. To capture, set
``scan_en`` to 0 after the last shift edge, pulse ``clk`` once in one
200 MHz cycle and ``ring_clk`` once in the next, never both in one cycle,
and set ``scan_en`` to 1 again before the first unload edge; a pattern may
hold either reset low through the two capture cycles. Release 1.2 times
this in its ``capture`` mode (specification, section Scan test). To return
to functional operation, set ``scan_en`` to 0 first, because with it at 1
every register takes its scan input and no reset reaches it; then assert
both resets for three cycles of each clock, set ``test_mode`` to 0, wait
20 ns, keep the resets asserted for three more cycles of each clock, and
release them, so that the block never starts from scan data.

In release 1.4 the eight flip-flops of ``ERROR_ADDR`` are on no chain, and
``scan_en`` does not reach them. They load in every ``ring_clk`` cycle in
which the sticky error bit, itself on a chain, is 0, so their state after
a test is unknown. The ring reset that ends the test
clears ``STATUS`` bit 4, so the register reads 0 when you return to
functional operation (see the integration notes, section Scan chain
description). In release 2.0 they are scan flops on the ring chain, like
every other register of the ring domain.

Core reset
----------

A core reset alone stops the core at its entry edge.

* The beat at the entry edge is still taken, and it is dropped with its block.
  A record or level beat presented in the cycle that ends at the entry edge
  is delivered. From the cycle after the entry edge, ``coef_ready``,
  ``res_valid`` and ``lvl_valid`` are 0.
* Every block whose record has not left is dropped without a record. A stream
  in progress stops without ``lvl_last``, and coded records that have left
  without their streams never get them. You must discard those records and
  the partial stream when the core resets, and the next stream starts with
  ``lvl_first``.
* The QP state and the received and committed configuration are cleared, and
  the core's bank returns to 0.
* The ring domain keeps its registers. When the core leaves reset, however
  short the reset was, the ring domain sends the whole configuration again,
  and ``coef_ready`` rises only after the core has taken it. That takes
  several ``ring_clk`` cycles after the release edge, and longer if the ring
  domain is itself in reset, because the configuration is sent only when it
  leaves reset. After a short core reset in the middle of a configuration
  transfer, the core can take that transfer whole and raise ``coef_ready``
  about one ``ring_clk`` cycle after the release edge.
* The first block after a core reset must carry ``coef_row_first``, and it
  commits the configuration that was sent again. Every block and skip
  transfer before the first transfer with ``coef_row_first`` gets a record
  with ``res_error`` = 1 and ``res_qp`` = 0, because the QP state is
  cleared. The first transfer with ``coef_row_first`` ends this, even when it
  is malformed itself.

A configuration write accepted just before the ring domain saw the reset
still takes effect, because the whole configuration is sent again. A weight
word whose transfer was under way when the core entered reset may or may not
be written into the bank that it carries, and a request that the core never
answers is dropped after 16 ``ring_clk`` cycles, so you must write the word
again after the core has left reset. The bank that ``BANK`` names is never
written (from release 2.1).

Ring reset
----------

A ring reset alone returns every ring register to its reset value.

* From the entry edge the copy drives ``ring_out_valid`` = 0. The packet
  that it sampled at the edge before its entry edge is handled, and a write
  in it takes effect at the entry edge, but it is not forwarded. The copy
  drops the packet sampled at the entry edge and every later one. Because no
  packet passes a copy in reset, the whole column loses its traffic, so a
  ring reset is column-wide.
* A packet sampled at the release edge is dropped, and the one sampled at the
  next edge is handled normally.
* The core keeps running on its committed configuration, and it also keeps a
  received configuration that it has not yet committed.
* A transfer that the core has taken before the ring domain's request falls
  completes in the core. Any other transfer in flight is never executed.
  After the reset, ``STATUS`` bit 3 stays set until the core has ended its
  side of an earlier handshake, and no new transfer starts before then.

After a ring reset the registers no longer show what the core uses, and no
configuration is sent until you write one. Write every configuration
register again, ``BANK`` included, before you load weights, because
``STATUS`` bit 1 compares ``BANK`` with the core's bank.

Requests that meet
------------------

These are the cases in which two requests meet on one register, bank or
port, and their outcomes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - two packets at one copy
     - cannot happen, because a copy handles one packet a cycle and every
       packet completes in that cycle
   * - any write but one to ``ERRORS`` while the crossing is busy
     - refused
   * - the same while the core is in reset
     - refused
   * - ``ERRORS`` write while the crossing is busy or the core in reset
     - accepted
   * - ``WEIGHT_DATA`` write from a ``BANK`` write until ``STATUS`` bit 1
       clears
     - refused
   * - ``BANK`` write while a weight word crosses
     - refused, because the crossing is busy
   * - weight word against the bank change in the core
     - cannot meet, because of the two rows above, so a word always lands in
       the bank that is not read before and after the change
   * - weight word against a core reset
     - the word lands in the bank that ``BANK`` did not name when 0x17 was
       accepted, or nowhere, and never in the bank that ``BANK`` names; in
       releases 1.0 to 2.0 a core reset of a few ``clk`` cycles can send it
       into that bank (see Configuration and weights)
   * - configuration received while a block is read
     - lambda from the next block's read start, the other settings from the
       next row-start block's read start
   * - two writes of one row setting, ``BANK`` included, before one row
       start
     - the later value is committed, and the earlier one is never used
   * - ``SLICE_QP`` write against the copy's ``CODEC``, or ``CODEC`` write
       against its ``SLICE_QP``
     - judged on the other register as the copy holds it at the write,
       whether or not the core has committed it (release 1.1)
   * - broadcast write to copies whose registers differ
     - judged in each copy on its own registers, so some copies can take it
       while others refuse it, and each copy that refuses it records it in
       ``ERROR_ADDR`` if it is that copy's first refusal (from release 1.4)
   * - two refused writes to one copy with no ``ERRORS`` write between
       them
     - ``ERROR_ADDR`` keeps the first one's address (from release 1.4)
   * - ``ERRORS`` write and a refused write in the next cycle
     - bit 4 is cleared and set again, and ``ERROR_ADDR`` holds the refused
       write's address (from release 1.4)
   * - refused write and a read of ``ERROR_ADDR`` in the next cycle
     - the read returns the refused write's address if it was the first
       refusal (from release 1.4)
   * - refused write and an ``ERRORS`` write in the next cycle
     - the ``ERRORS`` write clears the count and bit 4, so ``STATUS`` bit 4
       and ``ERRORS`` read 0, and a read of 0x03 returns 0 (from release 1.4)
   * - ``ERRORS`` write and a read of ``ERROR_ADDR`` in the next cycle
     - the read returns 0, because bit 4 is cleared (from release 1.4)
   * - core read of one bank while a weight word is written
     - no conflict, because the word goes to the other bank; only between
       a short core reset and the next row start can the word go to the
       bank that the core reads, and then only blocks before that row
       start, whose records carry ``res_error``, read it
   * - record and level beat in one cycle
     - both delivered
   * - coded records ahead of their streams
     - up to seven
   * - new block while both buffer sets are taken
     - ``coef_ready`` is 0 until a set is free
   * - core reset during a transfer
     - the beat at the entry edge is taken and dropped, the stream stops
       without ``lvl_last``, and blocks without records are dropped
   * - core reset during a crossing transfer
     - a configuration is sent again, and a weight word may or may not be
       written into the bank that it carries
   * - ring reset during a packet
     - the packet is lost if any copy samples it at or after the edge
       before that copy's entry edge, and a write sampled at that edge still
       takes effect
   * - ring reset during a crossing transfer
     - executed if the core had taken it before the request fell, otherwise
       never
   * - ``STATUS`` read while the core changes bank or enters reset
     - bits 0 and 2 show the change within three ``ring_clk`` cycles, so the
       order is free within that window
   * - coefficient beat in the first cycle after a core reset
     - not taken, because ``coef_ready`` waits for the configuration
   * - packet in the first cycle after a ring reset
     - handled normally
