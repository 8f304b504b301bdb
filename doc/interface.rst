Ondes-RSD interface
===================

Ondes-RSD has three interfaces: 32 track inputs on the core clock ``clk``, the
decoded output stream on ``clk``, and an AHB-Lite register slave on the fabric
clock ``hclk``. This document gives what is seen at the ports and in the
registers, fully enough to write a testbench from. The format and the decoding
rules are in the specification, section Format and section Decoding.

Cycles are counted in rising edges of ``clk`` unless ``hclk`` is named. A signal
"sampled at edge E" is set up before E and captured at E.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 133 MHz (fast revision 150 MHz)
   * - ``rst_n``
     - in
     -
     - core reset, active low, asserted asynchronously, released through a
       synchronizer
   * - ``trk_sym[255:0]``
     - in
     - clk
     - symbol of track t in bits 8t+7..8t
   * - ``trk_valid[31:0]``
     - in
     - clk
     - track t presents a symbol in this cycle
   * - ``trk_dropout[31:0]``
     - in
     - clk
     - the detector of track t reports a dropout for this symbol
   * - ``trk_qual[63:0]``
     - in
     - clk
     - detector quality of track t in bits 2t+1..2t, 3 best, 0 worst
   * - ``trk_dss[31:0]``
     - in
     - clk
     - this symbol is the first symbol of a data set on track t
   * - ``out_valid``
     - out
     - clk
     - an output word is present
   * - ``out_first``
     - out
     - clk
     - word 0 of a codeword
   * - ``out_last``
     - out
     - clk
     - word 6 of a codeword, with the status fields
   * - ``out_data[63:0]``
     - out
     - clk
     - eight data symbols, byte i in bits 8i+7..8i
   * - ``out_tag[19:0]``
     - out
     - clk
     - row tag: data-set number in bits 19..12, codeword number in bits 11..0
   * - ``out_ncorr[3:0]``
     - out
     - clk
     - number of symbols changed by the correction (word 6 only)
   * - ``out_nerase[6:0]``
     - out
     - clk
     - number of positions flagged as erasures (word 6 only)
   * - ``out_uncorr``
     - out
     - clk
     - the codeword is uncorrectable (word 6 only)
   * - ``out_ranked``
     - out
     - clk
     - the erasures were ranked (final revision, word 6 only; always 0 in the
       base revision)
   * - ``hclk``
     - in
     -
     - fabric clock, 100 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     -
     - fabric reset, active low, asserted asynchronously, released through a
       synchronizer
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - hclk
     - interrupt, active high level
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     -
     - scan shift enable, test mode, chain inputs (0 in functional use)
   * - ``scan_out[7:0]``
     - out
     -
     - chain outputs

Every output is driven by a flop, with at most a buffer behind it. Every
functional input goes first into a flop. Outputs other than ``hrdata`` and
``irq`` are 0 whenever their valid or ready qualifier is low, as listed below.

Track inputs
------------

A track delivers at most one symbol every 8 cycles. Each symbol is sampled at
the edge where ``trk_valid[t]`` is high, together with its dropout, quality and
data-set start bits. ``trk_dss[t]`` and the other qualifiers are ignored when
``trk_valid[t]`` is low.

The symbol with ``trk_dss[t]`` high is symbol m = 0 of a data set on track t,
and the symbols that follow count m = 1, 2, and so on. Symbol m belongs to
codeword n = m/2 of the data set and goes to position
p = 2·((t + n) mod 32) + (m mod 2). Symbols that arrive on a track before its
first data-set start after a reset or an idle flush are ignored.

The erasure policy flags a symbol when any of these holds at arrival:
``trk_dropout[t]`` is high, ``trk_qual[t]`` is below ``QUAL_THR``, or track t
is set in ``TRACK_MASK``.

Spacing of 4 to 7 cycles between two symbols of one track is tolerated. A
symbol that arrives while the previous one of the same track still waits for
its bank (at most 3 cycles) is dropped and counted in ``DROP_COUNT``, and the
track's symbol count still advances.

Four tracks share each bank, and two symbols of different tracks can arrive in
the same cycle for one bank. The bank serves its tracks in a fixed 4-cycle
rotation, so the order of arrival within a cycle does not matter and no symbol
is lost.

Decoded output
--------------

Each codeword leaves as seven words, word 0 to word 6, in order, and words of
two codewords never interleave. Word w (0 to 5) holds positions 8w to 8w+7,
position 8w+i in byte i. Word 6 holds positions 48 to 53 in bytes 0 to 5, and
bytes 6 and 7 are 0. ``out_first`` is high with word 0 and ``out_last`` with
word 6. ``out_tag`` is valid on every word. The status fields ``out_ncorr``,
``out_nerase``, ``out_uncorr`` and ``out_ranked`` are valid with ``out_last``
and 0 on the other words. Word 6 leaves only after the Chien search has passed
position 63, so the status is final.

When ``out_valid`` is low every ``out_*`` port is 0. There is no back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - value
   * - ``out_nerase``
     - the number of positions of the codeword flagged as erasures (0 to 64),
       whatever the decoder did with them
   * - ``out_ncorr``
     - the number of positions 0 to 63 whose symbol the correction changed; 0
       when ``out_uncorr`` is 1
   * - ``out_uncorr``
     - 1 when no codeword lies within the decoding bound (specification,
       section Decoding); the data words of such a codeword are not to be used
   * - ``out_ranked``
     - final revision only: 1 when more than 10 positions were flagged and
       only the ``ERASE_LIMIT`` worst were kept as erasures
   * - ``out_tag``
     - data-set number, 0 after reset (mod 256), in bits 19..12, and
       codeword number n within the data set in bits 11..0 (specification,
       section Data sets and slots)

Latency is fixed. Word 0 is at the output pins a fixed number of cycles after
the edge that samples the codeword's completing symbol (the last symbol due
from a track that is not absent), and the same for every codeword. The value
and its derivation are in the specification, section Latency: 40 cycles, and
41 in the fast revision. The fixed
latency holds whenever the solver is free when the codeword completes, which
is always true at the full input rate with no backlog. A codeword released by
the skew rule or by an idle flush, or one that waits behind a backlog, leaves
later.

Registers
---------

The register file lives in the core domain and is reached from AHB through a
toggle handshake. Every access is a 32-bit word access at a word-aligned
address (``haddr[1:0]`` ignored). An access with ``hsize`` other than 2 gets an
ERROR response and has no effect. An address not in the table reads 0, and a
write to it is ignored with an OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x52534431
     - block identifier
   * - 0x004
     - ``QUAL_THR``
     - RW
     - 1
     - bits 1..0: a symbol whose quality is below this value is flagged
   * - 0x008
     - ``SKEW_LIMIT``
     - RW
     - 48
     - bits 5..0: skew release distance in codewords. A write stores bits
       5..0 of the written word, a value above 56 as 56 and one below 8 as 8
       (a write of 72 stores 8). The skew between tracks must also stay below
       ``DS_LEN`` − 1/2 codewords, so that every track starts a data set
       before any track has delivered its last codeword (specification,
       section Data sets and slots).
   * - 0x00C
     - ``DS_LEN``
     - RW
     - 128
     - bits 11..0: codewords in a data set. A write stores bits 11..0 of the
       written word, a value of 0 as 1. It may be written only while no track
       holds a base and the decoder is empty, that is after a reset, or after
       an idle flush once its last codeword has been output, and before the
       next data-set start. Codewords still in the decoder take their row
       tags and read order from ``DS_LEN``.
   * - 0x010
     - ``IDLE_LIMIT``
     - RW
     - 64
     - bits 15..0: idle flush time in units of 16 cycles; 0 disables the flush
   * - 0x014
     - ``ERASE_LIMIT``
     - RW
     - 8
     - bits 3..0: erasures kept by ranking (final revision). A write stores
       bits 3..0 of the written word, a value above 10 as 10 (a write of 16
       stores 0).
   * - 0x018
     - ``TRACK_MASK``
     - RW
     - 0
     - bit t set: track t is a dead track
   * - 0x01C
     - ``TRACK_ABSENT``
     - RO
     - 0
     - bit t set: track t is absent (specification, section Track states)
   * - 0x020
     - ``TRACK_PENDING``
     - RO
     - all ones
     - bit t set: track t has not started its data set yet
   * - 0x024
     - ``IRQ_STATUS``
     - W1C
     - 0
     - events, each bit set by its event and cleared by writing 1: bit 0
       uncorrectable codeword, bit 1 dropped symbol, bit 2 skew release, bit 3
       idle flush, bit 4 ranked codeword
   * - 0x028
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 4..0: ``irq`` is the OR of the enabled status bits
   * - 0x038
     - ``REVISION``
     - RO
     - see below
     - layout revision (``final`` and ``compact``): bits 7..0 latency in
       ``clk`` cycles, bit 8 erasure ranking, bit 9 the D8 fix, bit 10 the
       repair of slot control, the track front end and the bridge, bits
       19..16 metal revision, every other bit 0 (specification, section
       Metal-only fix). Each layout's value is in the table below.
   * - 0x040
     - ``CW_COUNT``
     - RW
     - 0
     - codewords output
   * - 0x044
     - ``UNCORR_COUNT``
     - RW
     - 0
     - uncorrectable codewords
   * - 0x048
     - ``CORR_COUNT``
     - RW
     - 0
     - symbols changed by correction (sum of ``out_ncorr``)
   * - 0x04C
     - ``ERASE_COUNT``
     - RW
     - 0
     - flagged positions (sum of ``out_nerase``)
   * - 0x050
     - ``RANKED_COUNT``
     - RW
     - 0
     - codewords with ``out_ranked``
   * - 0x054
     - ``DROP_COUNT``
     - RW
     - 0
     - symbols dropped: late writes into released slots (every symbol of a
       track far behind R among them), writes beyond the
       64-slot window, and symbols that broke the track spacing
   * - 0x058
     - ``SKEW_COUNT``
     - RW
     - 0
     - slots released by the skew rule
   * - 0x05C
     - ``IDLE_COUNT``
     - RW
     - 0
     - idle flushes
   * - 0x080 + 4t
     - ``TRK_ERASED[t]``
     - RW
     - 0
     - bits 15..0: flagged symbols that track t takes, t = 0 to 31, one
       dropped for spacing included. Symbols before the track's first
       data-set start (section Track inputs) are not counted.

``REVISION`` reads the same value after either reset and whatever was
written to it. Each layout reads:

.. list-table::
   :header-rows: 1

   * - layout
     - ``REVISION``
   * - ``base``
     - 0 (no register)
   * - ``final``
     - 0x0000_0728 (latency 40, ranking, the D8 fix, the repair, metal
       revision 0)
   * - ``fast``
     - 0 (no register)
   * - ``compact``
     - 0x0000_0728, as ``final``

``compact`` is the final revision's RTL laid out again in a smaller outline,
so it reads what ``final`` reads. The register names the function and the
latency that software and the data-set buffer depend on, and those are the
same in both. The chip tells the two layouts apart by its own part number.

The counters at 0x040 to 0x05C are 32 bits and those at 0x080 to 0x0FC are 16
bits. Every counter saturates at all ones. A write loads the written value.
An event in the same cycle as the write is added to the written value, so no
event is lost.

Register access timing
~~~~~~~~~~~~~~~~~~~~~~

A transfer (``hsel``, ``hready`` and ``htrans`` NONSEQ or SEQ) is taken in its
address phase. Its data phase holds ``hreadyout`` low while the access crosses
to the core and back, 6 ``hclk`` cycles for a read and 7 for a write (whose
data comes one cycle later) with ``clk`` at 133 MHz and ``hclk`` at 100 MHz.
The counts change with the clock ratio, because a read's ``hreadyout`` rises
at the third ``hclk`` edge after the fifth ``clk`` edge that follows the edge
at which it is taken. A write counts from one ``hclk`` edge later, when its
data is taken. With ``hclk`` at 10.3 ns, or with the fast revision's 150 MHz
``clk``, a read takes 5 or 6 cycles and a write 6 or 7. Each crossing whose
synchronizer resolves late adds up to one more. These counts are taken from
the RTL, and the testbench does not measure them. The data phase ends with
``hreadyout`` high and ``hresp`` OKAY, with ``hrdata`` valid for a read. IDLE
and BUSY transfers get a zero-wait OKAY. An ERROR response takes the usual
two cycles: ``hreadyout`` low with ``hresp`` high, then both high. ``hrdata``
is 0 outside a read's last data-phase cycle.

A write takes effect in the core before ``hreadyout`` rises. A symbol sampled
after that edge sees the new value, and a symbol sampled during the access may
see either value. ``TRACK_MASK`` is applied twice: to each symbol at arrival
(the stored mask bit and the erasure flag) and to each slot when it is handed
to the solver, so a mask written in mid-codeword turns the whole codeword's
positions of that track into erasures whenever the write lands before the
hand-over. A ``QUAL_THR`` write in mid-codeword applies symbol by symbol.

Clearing a track's ``TRACK_MASK`` bit follows the same two rules. Each symbol
keeps the mask value that it saw at arrival: a symbol that arrived while the
bit was set is an erasure of class 7 in its codeword, counted in
``out_nerase`` and ``TRK_ERASED[t]``, and its received value is kept rather
than forced to 0, so ``out_ncorr`` counts its position only when the correction
changes that value. A symbol that arrives after the clear counts like any
other and is flagged only by its dropout or quality. A codeword released or
handed over before the clear has both positions of the track absent (value 0,
erasures). A codeword released after it takes each of the two positions by its
own arrival, unless the track is absent for another reason. When the bit is
cleared between the two symbols of a codeword, the first symbol is therefore
an erasure with its value kept and the second counts, provided the codeword's
slot is still open at the clear. The track counts in full from the first
codeword whose two symbols both arrive after the clear.

While the bit is set, no slot waits for the track and no release makes it
absent, but its state and pointer go on. From the clear on, every slot not yet
released waits for the track again if it is pending or active, so a slot
that holds its first symbol of a codeword waits for the second. A track that
the release pointer passed while it was masked (specification, section
Release) is behind it after the clear, and the skew rule makes it absent unless
it catches up. One that fell 128 or more slots behind R is absent from the
clear until its next start (specification, section Data sets and slots). A slot that was released while the bit was set shows the
track as absent even when it is handed over after the clear, and a symbol of
the track that arrives for it is a late write and is dropped. When such slots
still wait for hand-over at the clear, no further slot is released until they
have been handed over, one every 12 cycles. A slot released during the access
may count as released before or after the clear.

``irq`` is the OR of the enabled ``IRQ_STATUS`` bits, passed through a
two-flop synchronizer into ``hclk``, so it follows the status within 3 ``hclk``
cycles (counted from the RTL).

Resets
------

Either reset is asserted asynchronously and released through a synchronizer in
its own domain. Each reset is also synchronized into the other domain, where it
clears that side's handshake flops.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - behaviour
   * - ``rst_n`` alone
     - The core is reset: registers take their reset values, the codeword
       buffer state is emptied, every track becomes pending, and no output
       word is sent. Track inputs are ignored while the core is in reset. A
       symbol sampled at the first or second ``clk`` edge after ``rst_n``
       rises is ignored, and one sampled at the fourth edge or later is taken
       as usual. At the third edge either can happen, because ``rst_n`` is
       released asynchronously. AHB transfers get ERROR responses from the
       moment the bridge sees the core reset until the bridge is ready again.
   * - ``hresetn`` alone
     - The bridge is reset and decoding goes on with the held configuration.
       While the bridge is in reset, including the two ``hclk`` edges that its
       synchronizer takes to release it, ``hreadyout`` is low, ``hresp`` is 0,
       ``hrdata`` is 0 and ``irq`` is 0. The core hears of the fabric reset
       at the second or third ``clk`` edge after ``hresetn`` falls. An access
       that has reached ``reg_req`` before that edge completes in the core,
       a later one is dropped, and none is replayed.
   * - both
     - both of the above
   * - after a reset ends
     - The bridge answers every transfer with ERROR until both domains are
       out of reset and the handshake toggles agree, which takes at most 10
       ``hclk`` cycles after the later reset ends. The first transfer after
       that gets a normal response. A transfer whose address phase is sampled
       in the first ``hclk`` cycle after either reset ends therefore gets
       ERROR. After ``hresetn`` it first waits with ``hreadyout`` low until
       the bridge leaves its own reset.

AHB-Lite asks a slave to hold ``HREADYOUT`` high in reset. We hold it low
instead, because the bridge is still in reset for two ``hclk`` edges after
``hresetn`` rises, and a high ``hreadyout`` there would complete a transfer
with OKAY that the block never executed. The master is in reset too while
``hresetn`` is low, so no transfer sees the low level but the first one after
the release, which waits.

``test_mode`` high makes both port resets bypass their synchronizers, for scan.
