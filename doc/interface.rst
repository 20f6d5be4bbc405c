.. ===========================================================================
.. interface.rst : ports, registers and behaviour seen at the pins
.. ===========================================================================

=====================================
idabel-cfe interface specification
=====================================

The client front end (CFE) of the 400G muxponder takes 16 client lanes,
finds 64b/66b block lock on each, descrambles, identifies the protocol,
rate-adapts the stream and stores it in a 256-block buffer per port. Eight
read channels on the mapper side drain the buffers at one block per cycle
each. This document gives everything that is seen at the ports of ``cfe_top``
and of the partition ``cfe_part``, with the outcome wherever two requests can
meet on one resource. It is written to be verified from.

It describes Release 1.6, which is Release 1.5 with ECO 5, at both speed
grades. ECO 5 mends two outcomes of the APB crossing (sections 6.2 and 6.3).
Release 1.5 is Release 1.4 with ECO 4. Release 1.4 is Release 1.3 with the spare cells of ECO 3 and behaves
as Release 1.3. ECO 4 marks a frame that a change of the protocol in use cuts
while a 10GBASE-R port is shifted (sections 3.5.2 and 3.7). ECO 2 of Release
1.3 changed three behaviours of the write side: a 10GBASE-R port deletes idle
columns and realigns the stream (section 3.5), an FC rate window counts only
with a steady client (section 3.4), and an FC port adapts from its family
decision (section 3.5). ECO 1 of Release 1.1 changed the behaviour at a port's
enable and disable (sections 3.4, 3.7 and 5.3). Section 8 lists what earlier
releases did instead.

1. Conventions
==============

1.1 Clocks, resets and cycles
-----------------------------

Two clocks enter the design. They are asynchronous to each other.

======================  ============  =========================================
Clock                   Frequency     Domain
======================  ============  =========================================
``core_clk``            1.35 GHz      data path, buffers, registers, mapper side
``apb_pclk``            100 MHz       APB4 slave protocol side
======================  ============  =========================================

A cycle of ``core_clk`` is called a cycle. "Edge n" is the rising edge of
``core_clk`` that ends cycle n - 1. A value "on the pins in cycle n" is stable
between edge n and edge n + 1 and is sampled by the receiver at edge n + 1.

Both resets are active low and may be asserted at any time. Each is asserted
asynchronously at its synchronizer and released synchronously, then passes two
further register stages, so that every register of its domain sees a
synchronous reset that both asserts and releases on a clock edge.

1.2 Bit order
-------------

Bit 0 of each 32-bit client word is the first bit received on the line. A
66-bit block is held with bit 0 as the first bit of the sync header. The sync
header is bits 1:0 and the payload bits 65:2. For a control block the block
type is bits 9:2, with bit 2 as its least significant bit.

=================  ======================  ====================================
Sync header        Bits 1:0                Meaning
=================  ======================  ====================================
data block         ``2'b10``               bit 0 = 0, bit 1 = 1
control block      ``2'b01``               bit 0 = 1, bit 1 = 0
invalid            ``2'b00``, ``2'b11``    not a legal header
=================  ======================  ====================================

Buses that carry one field per port or channel hold port or channel i at bits
``[W*i + W-1 : W*i]``.

2. Ports of cfe_top
===================

The ports of the top level are listed by interface in the table below. All
ports except the APB interface are in the ``core_clk`` domain.

==================  =====  ======  ====================================================
Port                Dir    Width   Description
==================  =====  ======  ====================================================
``core_clk``        in     1       core clock
``core_rst_n``      in     1       core reset, active low
``client_data``     in     512     16 x 32-bit client words, port i at [32i+31:32i]
``client_valid``    in     16      word valid per port
``map_req_valid``   in     8       read request per channel
``map_req_port``    in     8       0: port 2k, 1: port 2k+1 of channel k
``map_blk_data``    out    528     8 x 66-bit blocks, channel k at [66k+65:66k]
``map_blk_valid``   out    8       block valid per channel
``map_blk_port``    out    8       port of the block, as in the request
``map_fill``        out    128     16 x 8-bit fill level, saturated at 255
``map_proto``       out    32      16 x 2-bit protocol
``apb_pclk``        in     1       APB clock
``apb_presetn``     in     1       APB reset, active low
``apb_psel``        in     1       APB4 select
``apb_penable``     in     1       APB4 enable
``apb_pwrite``      in     1       APB4 write
``apb_paddr``       in     12      byte address
``apb_pwdata``      in     32      write data
``apb_pstrb``       in     4       byte strobes
``apb_pprot``       in     3       protection, accepted and ignored
``apb_prdata``      out    32      read data
``apb_pready``      out    1       transfer end
``apb_pslverr``     out    1       transfer error
``scan_en``         in     1       scan shift enable
``scan_mode``       in     1       scan mode, 0 in functional use
``scan_in``         in     20      scan chain inputs
``scan_out``        out    20      scan chain outputs
==================  =====  ======  ====================================================

The protocol code on ``map_proto`` is given below.

=======  ===========
Code     Protocol
=======  ===========
0        unknown
1        10GBASE-R
2        16GFC
3        32GFC
=======  ===========

In functional use ``scan_en`` and ``scan_mode`` are 0 and every ``scan_out``
bit is 0. Chains 0 to 15 run through the partitions (chain 2k and 2k + 1 in
partition k), chains 16 to 18 through the top's ``core_clk`` registers and
chain 19 through its ``apb_pclk`` registers.

3. Client interface
===================

3.1 Words and the gearbox
-------------------------

A port takes one 32-bit word in each cycle in which its ``client_valid`` bit
is 1. There is no backpressure. The words of a port form one bit stream, bit 0
of each word first, and the gearbox cuts it into 66-bit blocks at the current
alignment. A port takes words only while its ``ENABLE`` bit is 1 and the core
is out of reset. Words seen while the port is disabled or the core is in reset
are discarded.

3.2 Block lock
--------------

The block-lock searcher tests ``P`` (the package constant ``SEARCH_OFFSETS``,
33 in this design) bit offsets at once. A search window is 64 blocks. In each
window the searcher counts, for each of the offsets ``base`` to
``base + P - 1`` (modulo 66), the blocks whose sync header is valid at that
offset. At the end of the window the lowest offset with 64 valid headers wins
and lock is declared at it. Otherwise ``base`` advances by ``P`` modulo 66 and
a new window starts. Offsets count from the gearbox's current cut, which moves
by the winning offset at lock and by ``P`` after a failed window. ``base`` is 0
after reset and after a port is enabled. After lock is lost the search starts
again at offset 0 of the cut where the port was locked.

On a clean stream lock is declared at the end of window ``ceil(66/P)`` at the
latest, which is 128 blocks of the stream at P = 33.

Once locked, the searcher counts invalid headers at the locked offset over
fixed windows of 64 blocks, the first of which starts with the first block
after lock. When 16 invalid headers are seen within one window, lock
is lost at that block, a lock loss event is counted, and the search restarts
at ``base`` = 0 with the next block. A port that sees ``ENABLE`` = 0 makes no
lock loss event, from the first cycle in which it sees the 0 on: a block that
would have made lock lost in that cycle is not counted.

3.3 Descrambling and what is stored
-----------------------------------

Each block at the locked offset is descrambled with the self-synchronizing
polynomial x^58 + x^39 + 1 over its 64 payload bits, bit 2 first. The sync
header is not scrambled. The first block after lock is declared loads the
descrambler and is not stored. Every later block is passed to the classifier
and the rate adapter in arrival order.

A block whose sync header is invalid while locked (including the block that
makes lock lost) is replaced by the error block. While not locked, no block
is stored.

The blocks named in this document are listed in the table below. Payload
characters are 7 bits each, character 0 in bits 16:10 and character 7 in bits
65:59.

=============  ==========  ====================================================
Block          Type        Content
=============  ==========  ====================================================
idle           ``0x1E``    control, all eight characters ``0x00`` (/I/)
error          ``0x1E``    control, all eight characters ``0x1E`` (/E/)
start          ``0x78``    control, start in lane 0, seven data bytes follow
start lane 4   ``0x33``    control, four characters, then start in lane 4
ordered set    ``0x4B``    control, three data bytes D1..D3 in bits 33:10,
                           O code in bits 37:34
terminate Tk   see below   control, k data bytes, /T/, then 7 - k idles
=============  ==========  ====================================================

The terminate types are ``0x87`` (T0), ``0x99`` (T1), ``0xAA`` (T2), ``0xB4``
(T3), ``0xCC`` (T4), ``0xD2`` (T5), ``0xE1`` (T6) and ``0xFF`` (T7). Types
``0x2D``, ``0x55`` and ``0x66`` are carried like any other control block;
``0x66`` also counts as a start.

3.4 Protocol classifier
-----------------------

The classifier decides first the family (Ethernet or Fibre Channel) from the
codes, then, for Fibre Channel, the rate from the word count. The evidence
that it reads is listed in the table below.

===========================================================  ==========
Block after descrambling                                     Evidence
===========================================================  ==========
start ``0x78`` with data bytes ``55 55 55 55 55 55 D5``      Ethernet
start ``0x78`` with any other data bytes                     FC
ordered set ``0x4B`` with O code ``0x0`` (sequence)          Ethernet
ordered set ``0x4B`` with O code ``0xF`` (signal, Fsig)      FC
===========================================================  ==========

The family changes (from unknown or from the other family) after ``HYST``
pieces of evidence in a row for the new family. Evidence for any other family
starts the count again. ``HYST`` is the port's ``HYSTERESIS`` field, 4 by
default; a value of 0 acts as 1.

The rate counts the port's ``client_valid`` words over fixed windows of 1024
cycles. Counted at the pins, the first window begins 5 cycles before the core
reset ends, so it holds 1019 cycles of words. A window with 499 words or
more reads as 32GFC, one with fewer as 16GFC (10GBASE-R gives about 244 words,
16GFC about 332 and 32GFC about 665). The windows run on a fixed grid from
the core reset; enabling a port does not move it.

A window counts towards the rate only if the port was enabled and locked in
every one of its 1024 cycles, as the port sees ``ENABLE`` and its own lock,
and the client was steady through it. The port counts the cycles since its
last ``client_valid`` word; the count runs on across window boundaries and
restarts at every word. The client is steady through a window when that count
stays below 64 in every cycle of the window. A 16GFC client gives a word about
every third cycle, so a steady client never reaches 64. A window in which the
port was disabled, unlocked or lost lock in any cycle, or in which the count
reached 64, is not counted, whatever it read. A silent window is therefore
never counted, and a dropout of 820 cycles across a window boundary makes both
windows that it touches uncounted (each would otherwise hold about 399 words
and read 16GFC). The first counted window after a core reset or
after the port is enabled sets the rate. After that the rate changes only
when two counted windows in a row read the other rate; a window that is not
counted ends the row, so the next counted window starts a new one.

The first decision therefore comes at the end of the first whole window that
begins after lock is declared: after a core reset or an enable with the
client present, lock takes up to 128 blocks (section 3.2) and the decision
comes 1,024 to 2,047 cycles after lock, about two windows after the reset or
enable. A client that starts part way through a window, on a port that is
already enabled, is decided at the end of the first window that begins after
its lock. The port sees lock some cycles after the lock block's words reach
the pins, so a lock within a few cycles of a window's end can fall in either
window, and the decision then comes at the end of one or the other.

Lock is judged on arriving blocks, so a client that falls silent stays
locked. Its silent windows, and every window in which the count reaches 64,
are not counted: they neither confirm nor change a decided rate, and they end
the row. A decided FC port whose client stops and resumes keeps its rate,
which then follows the client from the first two counted windows in a row that
read the other rate.

Until the first rate decision ``map_proto`` is 0 for an FC port. The adapter
works by the FC rule from the family decision on (section 3.5), so an FC
client whose stream carries idle blocks is held at ``HIGH`` before the rate is
decided. A client in link initialization sends no idle block, and the buffer
then fills at the client's rate. At 32GFC, 665 words of 32 bits per 1024
cycles are 0.32 blocks a cycle, so 256 blocks arrive about 810 cycles after
lock, before the first decision, which comes 1,024 to 2,047 cycles after lock.
A mapper that waits for ``map_proto`` before it reads loses the blocks that
arrive between the buffer filling and its first read, about 66 to 389 blocks
at 665 words a window. A mapper must drain a port from its lock on, and not
wait for ``map_proto``, to avoid drops at bring-up.

``map_proto`` shows 1 for the Ethernet family. For the FC family it shows 2 or
3 from the rate, and 0 until the first counted window has completed. The
decision is kept through lock loss, and windows while the port is unlocked
neither confirm nor change it. It returns to unknown on core reset and while
the port is disabled. When ``FORCE`` is 1, ``map_proto`` shows ``FORCE_PROTO`` and the
rate adapter uses it, also while the port is disabled. The family decision that
the adapter uses for the FC rule is kept and cleared with the family: through
lock loss, and until a core reset or a disable.

3.5 Rate adapter
----------------

The rate adapter writes each block into the port's buffer, deletes idle
characters when the fill is high and inserts idle blocks when it is low. An
Ethernet port deletes idle columns, an FC port whole idle blocks. Fibre
Channel fill words arrive as /I/ characters after transcoding, so one idle
block is two fill words.

The adapter works by the protocol in use, which is ``FORCE_PROTO`` when
``FORCE`` is 1 and otherwise follows the family decision: 10GBASE-R from the
Ethernet decision on, and the FC rule from the FC decision on, before the
rate is decided. The block that completes a family decision, and an idle block
inserted in the cycle after it, are still handled by the protocol in use
before it. It neither deletes nor inserts while the family is unknown.
``map_proto`` still shows 0 for an FC port until its first counted window
(section 3.4).

The written stream is the sequence of blocks that the adapter writes or drops,
in order. A port is between frames from the /T/ of a terminate until the next
start (/S/ in lane 0 or lane 4) or data character, and from the first block
passed on after lock until the first start or data character. Lock loss ends
the gap. Ordered sets, /E/ characters and other control characters leave the
gap as it is. For each gap the adapter counts the kept characters: the /T/
and the control characters after it in its column, four for each idle column
kept in the gap, and eight for each idle block kept or inserted in the gap.
Which dropped blocks count is given in section 3.6.

3.5.1 Deletion by column at 10GBASE-R
'''''''''''''''''''''''''''''''''''''

A column is lanes 0 to 3 (the lower column) or lanes 4 to 7 (the upper
column) of a block. An idle column holds four /I/ characters. Idle columns
lie in either column of a ``0x1E`` block, in the lower column of types
``0x2D`` and ``0x33``, and in the upper column of ``0x4B`` and of T0 to T3.
The lower column of an arriving block is taken first, then the upper one.

An idle column of an arriving block is deleted when all of these hold in the
cycle of the block's arrival:

- ``ADAPT`` is 1 and the protocol in use is 10GBASE-R;
- the fill is at or above ``HIGH``;
- the port is between frames at that column;
- the gap already keeps at least five characters before that column.

Both columns of one block can be deleted when both qualify. A terminate's
column keeps at most four characters (the /T/ and the control characters after
it), so the column that follows it is never deleted, and no gap is cut below
five characters.
One deletion event is counted (``sts_delete`` and ``DELETE_COUNT``) for each
block that loses one or both columns.

A stream of 64-byte frames with 12-character gaps offers one deletable column
in every gap. After a T0 block the next start is a ``0x33`` block, and its
lower column, with eight characters before it, is deleted. After a T4 block
the idle block that follows has its upper column deleted, with eight
characters before it. Each gap then keeps eight characters. A gap of nine to
15 characters from a transmitter with deficit idle count keeps at least five.
Every Ethernet gap read at the mapper therefore keeps at least five
characters, and 4 characters in 84 can be deleted, against the 8 in 40,000
that a client 200 ppm faster than the mapper needs.

3.5.2 Aligned and shifted states
''''''''''''''''''''''''''''''''

A 10GBASE-R port starts aligned: each block is written as it arrived, or not
at all when both of its columns are deleted. Deleting one column moves the
rest of the stream by half a block, and the port is then shifted. A shifted
port holds one column of the last block, the held half. Each block that it
writes is the held half in lanes 0 to 3 followed by the next kept column of
the stream in lanes 4 to 7, encoded as the 64b/66b transmit encoder of IEEE
802.3 Clause 49 would encode these eight characters. The outcomes of an
arrival are given in the table below.

=======  =====================  ========================  ==============  =======
State    Columns deleted        Block written             Held after      State
                                                                          after
=======  =====================  ========================  ==============  =======
aligned  none                   the block as it arrived   nothing         aligned
aligned  lower                  none                      upper column    shifted
aligned  upper                  none                      lower column    shifted
aligned  both                   none                      nothing         aligned
shifted  none                   held + lower column       upper column    shifted
shifted  lower                  held + upper column       nothing         aligned
shifted  upper                  held + lower column       nothing         aligned
shifted  both                   none                      the same half   shifted
=======  =====================  ========================  ==============  =======

In the shifted state each arriving block is taken as two halves of the kinds
in the table below. Characters are /S/ (start), /T/ (terminate), /O/ (ordered
set), data bytes D and control characters C. A control block of any other
type, and the error block, is taken as eight /E/ control characters.

=================  ==================  ==================
Arriving block     Lower half          Upper half
=================  ==================  ==================
data               D D D D             D D D D
``0x1E``           C C C C             C C C C
``0x2D``           C C C C             O D D D
``0x33``           C C C C             S D D D
``0x66``           O D D D             S D D D
``0x55``           O D D D             O D D D
``0x78``           S D D D             D D D D
``0x4B``           O D D D             C C C C
T0 to T3           terminate, k = 0-3  C C C C
T4 to T7           D D D D             terminate, k - 4
=================  ==================  ==================

A terminate half with j data bytes holds j data bytes, the /T/ and 3 - j
control characters. The block written for each pair of halves is given in the
table below. The /E/ characters of a C half are kept wherever the written type
carries control characters (``0x1E``, ``0x2D``, ``0x33`` and the control lanes
of T0 to T3), so an error half in a gap never destroys the start that follows
it.

=================  =====================  ================================
Held half          Following half         Block written
=================  =====================  ================================
D D D D            D D D D                data block
D D D D            terminate, j bytes     T(4 + j)
S D D D            D D D D                ``0x78``
C C C C            C C C C                ``0x1E``, characters as they are
C C C C            O D D D                ``0x2D``
C C C C            S D D D                ``0x33``
O D D D            S D D D                ``0x66``
O D D D            O D D D                ``0x55``
O D D D            four /I/               ``0x4B``
terminate, j       C C C C                Tj, control lanes as they are
any other pair                            the error block
=================  =====================  ================================

Starts and ordered sets lie in lane 0 or lane 4, so every pair of halves of a
legal stream has a block type: a start moves between ``0x78`` and ``0x33``, a
terminate Tk becomes Tk + 4 or Tk - 4, and ordered sets move between ``0x4B``,
``0x2D``, ``0x55`` and ``0x66``. Only a pair with no block type, such as a data
half or an ordered-set half followed by /E/ characters, is written as the error
block, as the encoder would write it. After such a pair, deletion and insertion
are free until the next /T/, /S/ or data character. A written block is stored,
or dropped at a full buffer, by the rules of section 3.6, and the error block
pending after a drop takes the place of the next written block that is stored.

A second deletion returns the port to the aligned state. The state and the
held half belong to the written stream, so the gap and frame state of
sections 3.5 and 3.7 follow the blocks written.

The port returns to the aligned state and discards the held half at lock
loss, in the first cycle in which the port sees ``ENABLE`` = 0, at a core
reset, and in every cycle in which the protocol in use is not 10GBASE-R (a
family change, or a write of ``FORCE`` or ``FORCE_PROTO``). The block that
arrives in the cycle of lock loss or of the first disabled cycle is still
handled in the state as it stood. A frame that the held half belonged to is
closed by the rules that close a cut frame: the error block at lock loss
(section 3.3) and the closing error block at a disable (section 3.7). FC
ports are never shifted.

A block that arrives in a cycle in which the protocol in use is not
10GBASE-R is handled as by an aligned port, with no column deleted. The held
half is discarded at the end of the first such cycle. A port that is
shifted in that cycle owes one error block when a frame is open in the
written stream, or when the held half continues a frame (a data or start
half, such as the start half of a ``0x33`` block whose lower column was
deleted after a T0 block). The error block takes the place of the first
block stored from that cycle on, the block arriving in that cycle included,
as an error block pending after a drop does (section 3.6). A block dropped
at a full buffer, a deleted idle block and an inserted idle block therefore
leave it owed. The discarded half opens or closes nothing: the gap and frame
state stay those of the written stream, and each block from that cycle on sets
them as it arrived, also one that the error block replaces. One error block is
owed at most, and no event is counted for it.
An aligned port loses nothing at the change and stores no error block. A
port that is shifted in a gap with no frame open, holding an idle, control
or ordered-set half, stores none either, and its held half is lost. Where
the change meets other events is given in section 3.7.

3.5.3 Deletion of idle blocks at 16GFC and 32GFC
''''''''''''''''''''''''''''''''''''''''''''''''

An arriving idle block of an FC port is deleted when all of these hold in the
cycle of its arrival:

- ``ADAPT`` is 1 and the protocol in use is FC;
- the fill is at or above ``HIGH``;
- the port is between frames;
- at least one idle block, arriving or inserted, was already written in the
  gap.

Deletion therefore never leaves an FC gap without one fill block.

3.5.4 Insertion
'''''''''''''''

An idle block is inserted in every cycle in which ``ADAPT`` is 1, the protocol
in use is known, the fill is at or below ``LOW``, the port is between frames,
no block arrives, and the port is aligned or holds an idle column. A shifted
port holds the next part of the written stream, which may still end a frame,
so it inserts only while that part is an idle column. The idle block is
written after the last written block and keeps the state. Blocks arrive at
most every second cycle, so a free slot comes within two cycles.

The deletion decision, the write and the write pointer update take place in
one cycle, from the pointers as they stand in that cycle. Nothing is written
in the cycle in which a deletion moves a port to the shifted state.

3.6 Buffer, fill and overflow
-----------------------------

Each port has 256 entries in two banks of 128, interleaved by entry address
(bank = address bit 0). The write and read pointers are 9 bits, and the fill
is their difference, 0 to 256. A block written at edge t can be read by a read
launched at edge t + 1 or later. A read and a write never address the same
entry in one cycle, because a read is launched only when the fill is above
zero and a write only when it is below 256.

When a block is to be written at a fill of 256, it is dropped and an overflow
event is counted. Idle characters that meet the deletion rule are deleted and
counted as a deletion, also at a fill of 256, and are no drop. The next
written block that is stored after a drop is replaced by the error block, so
that the mapper sees the loss. Inserted blocks and deletions leave the error
block pending. No stored block is ever overwritten.

A dropped block still opens or closes a gap, and a dropped terminate block
counts its characters. At 16GFC and 32GFC an idle block that is dropped, or
stored as the error block, adds nothing to the kept characters of its gap. At
10GBASE-R the count takes every column that is not deleted, whether the
block that carries it is stored or dropped. A stream with no idle
blocks at all (a 10GBASE-R client sending only fault ordered sets, or an FC
client in link initialization) gives the adapter nothing to delete, so a
client faster than the mapper then overflows the buffer at its rate
difference, one drop every 5,000 blocks at 200 ppm.

``map_fill`` for port i shows ``min(fill, 255)``. It follows a pointer change
at edge t from edge t + 3: the fill register at edge t + 1, a spine station at
edge t + 2 and the landing register at edge t + 3.

3.7 Simultaneous events at a port
---------------------------------

The outcomes where two events meet on the write side of one port are given
in the table below. Reads that meet writes are given in section 4.4, and
configuration writes that meet traffic in section 5.3.

================================================  ==============================================
Case                                              Outcome
================================================  ==============================================
block arrives while an insertion is due           The block is handled, and no idle block is
                                                  inserted in that cycle.
several blocks dropped in a row                   One error block replaces the next stored
                                                  block, whatever the number of drops.
drop, then lock loss before a block is stored     The error block stays pending and replaces the
                                                  first block stored after lock is found again.
drop, then disable before a block is stored       The pending error block is kept and stored
                                                  after the last stored block, as for a cut
                                                  frame below.
disable inside a frame                            One error block is stored after the last
                                                  stored block, so that the mapper reads the
                                                  frame as ended by an error. See below.
disable between frames, unlocked, or after a      Nothing is stored, unless an error block is
lock loss that closed the frame                   pending after a drop: the buffer keeps
                                                  exactly the blocks stored before the
                                                  disable.
deletion with the buffer full                     The columns or the idle block are deleted,
                                                  which counts no drop. A shifted port
                                                  that deletes one column still writes a pair
                                                  (section 3.5.2), which at a fill of 256 is
                                                  dropped and counted. Otherwise nothing is
                                                  written.
lock loss while shifted                           The lock loss block is written with the held
                                                  half as a pair, normally the error block
                                                  inside a frame and ``0x1E`` in a gap. Its
                                                  upper half is discarded, and the port is
                                                  aligned from the next cycle.
disable while shifted                             A block arriving in the first disabled cycle
                                                  is written as a pair, then the held half is
                                                  discarded. A frame open in the written stream
                                                  is closed by one error block as above; a
                                                  start still in the held half is lost.
core reset while shifted                          The port is aligned and holds nothing after
                                                  the reset, with an empty buffer.
protocol in use leaves 10GBASE-R while shifted,   The held half is discarded at the end of the
inside a frame or holding a data or start half    first cycle of the new protocol. One error
                                                  block is owed, and it takes the place of the
                                                  first block stored from that cycle on, the
                                                  block arriving in that cycle included
                                                  (section 3.5.2).
protocol in use leaves 10GBASE-R while shifted    The held half is discarded, and nothing is
in a gap, with no frame open and an idle,         owed. A block arriving in the first cycle of
control or ordered-set half held                  the new protocol is written as it arrived.
protocol in use leaves 10GBASE-R while aligned    Nothing is discarded or owed. Blocks are
                                                  written as they arrive, also inside a frame.
insertion due while shifted                       An idle block is inserted only while the held
                                                  half is an idle column in a gap.
================================================  ==============================================

A port is inside a frame while it is locked and a start block (``0x78``,
``0x33`` or ``0x66``) has been stored or dropped since the last terminate
block, the last lock or the last core reset. Lock loss ends the frame: the
block that makes lock lost is stored as the error block (section 3.3), which
already closes the frame. A port that is inside a frame, or that holds a
pending error block after a drop, when it first sees ``ENABLE`` = 0 owes one
error block. The block that the adapter still handles in that first disabled
cycle (section 5.3) is handled as usual and counts: a start opens a frame, a
terminate closes one, a drop makes the error block owed, and a stored block
pays an error block that was already pending by being replaced by it. The
owed error block is then stored after the last stored block, in the first
cycle in which the port is disabled, out of any gap, the buffer holds fewer
than 256 blocks and no block arrives. For an error block owed after a drop
this can be the first disabled cycle itself; for a frame that the disable
cuts it is the cycle after. It is written like any stored block: the fill
rises by one and it can be read. No event is counted for it.

- At a full buffer the error block waits, with the port disabled, until the
  mapper has read a block, and is then stored. If the port is enabled again
  before that, it takes the place of the next block that is stored, as after a
  drop.
- A core reset while the error block waits clears it with everything else:
  after a core reset every buffer is empty.
- A core reset is neither a disable nor an enable. The partition loads
  ``ENABLE`` one edge after its own reset ends, so a port sees ``ENABLE`` = 0
  in that first cycle; it is then unlocked with nothing owed, and stores
  nothing and counts nothing.
- A port that is enabled again while its error block waits at a full buffer,
  and then never locks again, keeps the error block pending, so the cut frame
  that the mapper drains ends without a mark until the port stores its next
  block.
- A port that is disabled and enabled again stores at most one error block for
  the disable. An enable in the cycle right after a disable cannot come from
  the register interface, whose transfers take tens of core cycles
  (section 5.1), so no case of that kind is handled.

A change of the protocol in use that makes a shifted port owe an error block
(section 3.5.2) can meet other events in its first cycle. The outcomes are
given in the table below. Except at a core reset, exactly one error block is
stored in every case, and no event is counted for it.

================================================  ==============================================
Event in the first cycle of the new protocol      Outcome
================================================  ==============================================
block arrives and is stored                       The block is stored as the error block, and
                                                  nothing is owed after it.
no block arrives                                  Nothing is stored. The error block stays owed
                                                  as one pending after a drop and replaces the
                                                  next stored block.
block dropped at a full buffer                    The drop is counted, and one error block
                                                  replaces the next stored block.
error block already pending after a drop          One error block replaces the next stored
                                                  block.
insertion due                                     An idle block can be inserted (section 3.5.4)
                                                  only in a gap, which here means a start half
                                                  held with no frame open. It no longer waits
                                                  for an idle held half, and it leaves the
                                                  error block owed.
lock loss                                         The lock loss block, which is the error block
                                                  (section 3.3), is stored as it arrived, and
                                                  nothing is owed after it. Dropped at a full
                                                  buffer, it leaves one error block pending,
                                                  which replaces the first block stored after
                                                  lock is found again.
first disabled cycle, block stored                The block is stored as the error block, and
                                                  no closing error block follows.
first disabled cycle, no block or a drop          The error block is stored as the closing
                                                  error block after the last stored block, from
                                                  the next cycle on, once the buffer holds fewer
                                                  than 256 blocks. This holds also for a start
                                                  half held with no frame open, which a disable
                                                  alone leaves unmarked.
core reset                                        The reset clears the owed error block with
                                                  everything else. The port is aligned, owes
                                                  nothing, and its buffer is empty.
================================================  ==============================================

A disable, lock loss and a core reset align the port at the end of their
first cycle, so a change of the protocol in use after that cycle owes
nothing. A disable clears the family (section 3.4), but the adapter sees the
protocol unknown only from the second cycle after the first disabled cycle,
so a disable alone owes nothing for it. The change can meet the first
disabled cycle only through the family decision, because a write of
``FORCE`` or ``FORCE_PROTO`` and a write of ``ENABLE`` are separate
transfers, tens of core cycles apart.

4. Mapper read channel
======================

4.1 Requests and blocks
-----------------------

Channel k serves ports 2k and 2k + 1. It takes one request per cycle. A
request in cycle n (``map_req_valid[k]`` = 1 and ``map_req_port[k]``) returns
exactly one block on ``map_blk_*`` in cycle n + 8, with ``map_blk_valid[k]``
= 1 and ``map_blk_port[k]`` equal to the requested port. Blocks come back in
request order. When ``map_blk_valid[k]`` is 0, ``map_blk_data`` and
``map_blk_port`` of channel k are 0.

A request to a port whose fill is above 0 returns the oldest stored block and
removes it. Its sync header is rebuilt from the stored control flag. A request
to an empty port returns the idle block, leaves the pointer, and counts an
underflow. This holds for every protocol code, because both families use the
idle block as fill. The fill that decides is the one that the port holds in
the cycle before the read launches (edge 4 in section 4.2), and the read
pointer moves at that edge.

4.2 Read latency
----------------

The latency is counted at the pins, from the cycle in which a request is on
``map_req_*`` to the cycle in which its block is on ``map_blk_*``. It is 8
cycles on every port, by construction, because every channel has the same
registers, listed in the table below. The limit is 10, so 2 cycles are held
in reserve for stations that the layout may need. A station is always added
to all eight channels together.

=====  ============================  ==========  =====================================
Edge   Register                      Level       Function
=====  ============================  ==========  =====================================
1      request landing               top         samples ``map_req_*`` at the pins
2      request station               top         spine station
3      partition input               partition   ``rd_req_*`` at the partition edge
4      SRAM read launch              partition   bank address, flag and pointer update
5      SRAM capture                  partition   bank data out of the macro
6      partition output              partition   block assembled, ``rd_blk_*``
7      block station                 top         spine station
8      block landing                 top         drives ``map_blk_*``
=====  ============================  ==========  =====================================

4.3 Fill loop
-------------

A mapper that decides from ``map_fill`` sees the buffer late. A pointer
change at edge t shows on the pins from edge t + 3. If the mapper's decision
takes m cycles, its request is on the pins in cycle t + 3 + m, is in the
partition input register at edge t + 6 + m, moves the pointer at edge
t + 7 + m and shows in the fill register at edge t + 8 + m. The buffer can
therefore be read up to 8 + m blocks beyond what ``map_fill`` showed, at one
block per cycle.

A mapper that stops requesting a port when the ``map_fill`` it sees is at or
below ``LOW`` never underflows that port if ``LOW`` >= 8 + m. A client that
fills the buffer up to ``HIGH`` can write up to 8 + m further blocks at 0.5
block per cycle before the mapper's reaction to that fill arrives, so
``HIGH`` <= 255 - (8 + m) keeps the same headroom above it. The thresholds
must also satisfy ``LOW`` < ``HIGH``. Other values are accepted as written,
and then act as the rules above say (with ``LOW`` = 255, for example,
insertion fills a gap to 256, and the next start block is dropped). The
defaults (``LOW`` = 32, ``HIGH`` = 224) cover m up to 23.

4.4 Simultaneous requests
-------------------------

A request meets a block when its read launches at the edge at which the block
is written into the same buffer, or is dropped or deleted there. The outcomes
of such meetings, and of requests that meet each other or a change of the
port's state, are given in the table below.

================================================  ==============================================
Request                                           Outcome
================================================  ==============================================
both ports of a channel in one cycle              Cannot be requested. A channel carries one
                                                  port bit, and each port belongs to exactly one
                                                  channel, so no port can be requested on two
                                                  channels either.
same port in consecutive cycles                   Each request sees the fill left by the one
                                                  before, including a block written at the edge
                                                  at which that one launched. At a fill of 1
                                                  with no write, the first returns the block and
                                                  the second the idle block with an underflow.
the two ports of a channel in consecutive cycles  Each is served from its own port. The blocks
                                                  return in request order, each with its own
                                                  ``map_blk_port``.
to an empty port, at the edge of a write          The request returns the idle block and counts
                                                  an underflow. The block is kept and returned
                                                  by the next request to the port.
to a full port (fill 256), at an arrival          The request returns the oldest block. The
                                                  arriving block is judged at a fill of 256, so
                                                  it is dropped and counted, or deleted if it
                                                  meets the deletion rule, and the fill is 255
                                                  after the edge.
at the edge of an insertion or deletion           Both take effect. The delete and insert
                                                  decisions use the fill before the read.
to a disabled port                                Served from the stored blocks as on an enabled
                                                  port, with the idle block and an underflow
                                                  once the buffer is empty.
at the edge at which ``ENABLE`` changes           Served as before. The read side does not
                                                  depend on ``ENABLE``.
``map_req_port`` with ``map_req_valid`` = 0       Ignored. No block is returned and no underflow
                                                  is counted.
during a core reset                               As given in section 6.1.
================================================  ==============================================

5. Register interface
=====================

5.1 APB4 transfers
------------------

The slave follows the APB4 protocol. ``apb_pprot`` is ignored. ``apb_pstrb``
selects the bytes written to a read-write register, and a write with no
strobe set has no effect there. Any write to a counter clears it, whatever the
strobes. Every transfer crosses into the core domain, so it takes
at least 6 cycles of ``apb_pclk`` with ``apb_pready`` low.

A transfer ends with ``apb_pslverr`` = 1, and no effect, when:

- the address is outside the register map, or not 4-byte aligned;
- it is a write to a read-only register;
- the core is in reset, or was reset while the transfer was in flight
  (section 6.1).

A transfer that ends with ``apb_pslverr`` = 1 because of a core reset ends
within 8 cycles of ``apb_pclk`` of the later of its setup phase and the
core reset's assertion. ``apb_prdata`` is 0 except in the last cycle of a
read that ends without error.

A core reset asserted less than three ``apb_pclk`` cycles before the last
cycle of a transfer can come after the core has completed it. That transfer
ends without error, its write took effect before the reset, and the reset
then returns the register to its reset value like every other.

5.2 Register map
----------------

The register map holds 64 bytes per port, port p at ``0x40 * p``, and the
global registers from ``0x400``. The per-port registers are listed in the
table below.

========  ====================  ====  =======  =======================================
Offset    Name                  Type  Reset    Fields
========  ====================  ====  =======  =======================================
0x00      ``CONFIG``            RW    0x3      [0] ``ENABLE``, [1] ``ADAPT``
0x04      ``THRESHOLD``         RW    0xE020   [7:0] ``LOW``, [15:8] ``HIGH``
0x08      ``CLASSIFIER``        RW    0x4      [3:0] ``HYSTERESIS``, [4] ``FORCE``,
                                               [6:5] ``FORCE_PROTO``
0x10      ``STATUS``            RO    0x0      [0] ``LOCK``, [2:1] ``PROTO``,
                                               [15:8] ``FILL``
0x14      ``LOCK_LOSS_COUNT``   WC    0x0      [15:0] lock losses
0x18      ``DELETE_COUNT``      WC    0x0      [15:0] deletions (3.5)
0x1C      ``INSERT_COUNT``      WC    0x0      [15:0] inserted idle blocks
0x20      ``OVERFLOW_COUNT``    WC    0x0      [15:0] dropped blocks
0x24      ``UNDERFLOW_COUNT``   WC    0x0      [15:0] reads of an empty buffer
========  ====================  ====  =======  =======================================

The types are RW (read-write), RO (read-only) and WC (event counter, cleared
by a write). RW bits that the table does not name read 0 and ignore writes.
WC counters count events, saturate at 0xFFFF and are cleared by any write. A
read never clears a counter. Other offsets in a port's 64 bytes are outside
the map.

The global registers are listed in the table below.

========  ===========  ====  ============  ==================================
Address   Name         Type  Reset         Fields
========  ===========  ====  ============  ==================================
0x400     ``ID``       RO    0xCFE00016    design code and port count
0x404     ``SCRATCH``  RW    0x0           [31:0] free for software
========  ===========  ====  ============  ==================================

Configuration written over APB reaches the partition three cycles after the
core-side write, through two spine stations and the partition's input
register, and the port changes from the old value to the new at one edge.
That edge falls after the setup phase of the transfer and before
``apb_pready`` ends it. Every word, block and request is handled with the
value in use in the cycle in which it reaches the unit concerned, so a block
is judged wholly by the old or wholly by the new value. Which of the two
applies to traffic on the pins during the transfer is free. Writing
``ENABLE`` to 0 clears the port's lock, gearbox, classifier and rate adapter
state, but for an error block that the port owes (section 3.7), which it
stores after the disable. The disable itself makes no lock loss event, and
from the first cycle in which the port sees 0 no lock loss is counted. The
buffer's stored blocks and its pointers are kept and can still be read.

The fields of ``STATUS`` are taken in one cycle and each follows the port's
own state by three edges. ``STATUS.FILL`` and ``STATUS.PROTO`` are loaded
from the same spine station at the same edge as ``map_fill`` and
``map_proto``, so a read returns the values on those pins in the cycle in
which it samples them.

5.3 Simultaneous requests
-------------------------

Every transfer that the core carries out takes effect, or samples its
register, at one edge after its setup phase and before ``apb_pready`` ends
it, and the next transfer reaches the core only after that edge. The outcomes where a transfer meets the hardware or another transfer
are given in the table below.

================================================  ==============================================
Case                                              Outcome
================================================  ==============================================
counter cleared while events arrive               The counter is cleared at one edge during the
                                                  transfer, and an event that reaches it at
                                                  that edge is lost. Later events are counted.
counter read at the edge of an event              The read returns the value before the event.
                                                  The event is kept and shows in later reads.
counter read, then cleared by the next transfer   Events counted between the read's sample and
                                                  the clear are lost.
event at a counter of 0xFFFF                      The counter stays at 0xFFFF and reads 0xFFFF
                                                  until it is cleared. Events while it is
                                                  saturated are not counted later. A clear
                                                  returns it to 0, and counting resumes.
``STATUS`` read while the port changes            The read returns the fields of one cycle.
                                                  ``STATUS`` has no bit that software clears. A
                                                  write to it ends with ``apb_pslverr`` = 1 and
                                                  has no effect.
configuration written while the port runs         The port changes at one edge, as given in
                                                  section 5.2.
``LOW`` and ``HIGH`` both changed                 In one write with both strobes set, they
                                                  change at the same edge. Two writes pass
                                                  through the pair that the first one leaves.
field written with its current value              Nothing changes, and the port is not
                                                  restarted.
``ENABLE`` written to 0 while blocks arrive       In the cycle in which the port first sees 0,
                                                  the adapter still handles at most one block
                                                  (the block leaving the descrambler, an
                                                  inserted idle block, or an error block owed
                                                  after a drop). No lock loss event is
                                                  counted from that cycle on. If the port was
                                                  inside a frame or held a pending error block,
                                                  one error block is stored after the last
                                                  stored block (section 3.7); otherwise nothing
                                                  follows.
``ENABLE`` written to 1                           The port starts with an empty gearbox, at
                                                  ``base`` = 0, with the protocol unknown unless
                                                  ``FORCE`` is 1, and its rate is decided from
                                                  the first whole window after lock (section
                                                  3.4). Blocks stored before the disable, and
                                                  the error block that closes a cut frame, are
                                                  read first.
``FORCE`` written to 0                            The detected code replaces ``FORCE_PROTO`` at
                                                  once, because the classifier runs on while
                                                  ``FORCE`` is 1.
``HYSTERESIS`` written while evidence arrives     The new value applies from the next piece of
                                                  evidence, which counts the evidence already
                                                  seen in a row.
register written, then read by the next transfer  The read returns the register as the write
                                                  left it, or for a counter the events counted
                                                  since the clear.
``ENABLE`` or ``FORCE`` written, ``STATUS`` read  When the read is the next transfer, it shows
                                                  the effect. After ``ENABLE`` = 0 it reads
                                                  ``LOCK`` = 0, and ``PROTO`` = 0 or
                                                  ``FORCE_PROTO`` when ``FORCE`` is 1. After
                                                  ``FORCE`` = 1 it reads ``PROTO`` =
                                                  ``FORCE_PROTO``.
transfer during a core reset                      As given in sections 5.1 and 6.1.
transfer during an APB reset                      As given in section 6.2.
================================================  ==============================================

6. Resets
=========

6.1 Core reset alone
--------------------

The core reset reaches the registers through its synchronizer, two further
register stages and, for the partitions, two spine stages and the
partition's input register, so it acts some cycles after the pin. The bounds are given in the table below.

===========================================================  ==============================
Event                                                        Bound
===========================================================  ==============================
every ``map_blk_valid``, ``map_fill`` and ``map_proto`` bit  0 from 8 cycles after
                                                             ``core_rst_n`` falls until the
                                                             reset ends
reset ends                                                   8 cycles after ``core_rst_n``
                                                             rises
===========================================================  ==============================

No client word and no mapper request made from 4 cycles after
``core_rst_n`` falls until the reset ends is accepted, and no block answers
such a request. A request made in the first 4 cycles of the reset, or in
flight when the reset reached its register, is lost or answered; which of the
two is free, and an answered block's content is then free too. A request in
the first cycle after the reset ends is served normally. After the reset every
port is unlocked, every buffer empty, every protocol unknown, and every
register at its reset value. The first rate decision of a Fibre Channel port
comes about two windows after the reset (section 3.4). A core reset is
neither a disable nor an enable: it stores no error block and counts no lock
loss. The landing registers at the pins and the event
counters stay in reset four cycles longer than the rest of the top, so that a
reset of any length also covers the blocks and events still in the spine
stations, and every counter reads 0 after it.

An APB transfer whose setup phase comes while ``core_rst_n`` is low, or that a
core reset cuts three or more ``apb_pclk`` cycles before its last cycle, ends
with ``apb_pslverr`` = 1 and has no effect. Where that reset falls less than 8
``apb_pclk`` cycles after an earlier one rises, the transfer may instead
complete normally after it. The core holds a reset notice from its reset until
it sees the acknowledge of the APB side (section 6.3), and until then no
transfer completes without error. A transfer whose setup phase comes at least
8 ``apb_pclk`` cycles after ``core_rst_n`` falls and at least 8 after it rises
completes normally, because the notice has then been raised, seen,
acknowledged and cleared. One set up earlier may end either way. A transfer
that ends without error took effect after the reset, except one that a reset
cuts in its last three cycles (section 5.1). Error transfers, like all others,
keep ``apb_pready`` low for at least 6 cycles.

6.2 APB reset alone
-------------------

``apb_presetn`` resets only the APB side of the crossing. Traffic, buffers and
all registers are untouched, because they are in the core domain. A transfer
in flight is abandoned by the APB side. The reset acts 3 to 4 edges of
``apb_pclk`` after the pin falls and is released 5 to 6 edges after it rises,
so a transfer can still complete just after the fall. The request of a
transfer is raised at the earliest at the edge that ends the first cycle of
the access phase, and only while the access phase is present. If the request
of the abandoned transfer had not yet been raised, the core never acts on it,
so a transfer abandoned before its access phase is never carried out. If the
request had already been raised, the core carries out the write or the read,
with no completion seen on APB. No transfer is started by the reset itself. A
transfer in the first cycle after ``apb_presetn`` rises is accepted and
completes normally. Its setup phase can fall while the slave is still in
reset, so the slave takes a transfer from its access phase as well
(``apb_psel`` and ``apb_penable`` high, ``apb_pready`` low). This assumes that
the APB master is reset by ``apb_presetn`` too, so that it starts no transfer
while the slave can still be cut by the same reset. ``apb_presetn`` is held
low for at least four ``apb_pclk`` cycles.

6.3 Handshake across the crossing
---------------------------------

A transfer crosses with a four-phase level handshake. The APB side raises its
request only when it sees the core's acknowledge low, with address, data and
direction held stable while the request is high. The core acts once on each
rising request, and only after it has seen the request low since its own
reset, so that a request that stays high through a core reset is not taken
twice. The core raises its acknowledge, with the read data held stable, and
lowers it after the request falls. Both levels reset to 0. Each crossing
signal passes a two-register synchronizer.

The core's reset notice is a level too. The APB side raises its notice
acknowledge when it sees the notice and lowers it when it sees the notice
low. The core clears its notice when it sees the acknowledge high, also one
still high from an earlier notice. The APB side raises no request while it
sees the notice or while its acknowledge is high, nor in the two ``apb_pclk``
cycles after it lowered the acknowledge. A notice that was high at the edge
that lowered the acknowledge has passed the synchronizer by then and fails the
transfer before a request is raised. A notice that the acknowledge of an
earlier notice clears ends before a request is raised, so it cuts no transfer
whose request is raised and loses nothing. The core takes a request only after
it has seen the request low while no notice was pending, so a request that is
high during a core reset is never carried out. The core's read data and
error are held in registers without reset, so a read that the core completed
before a core reset still returns its data.

7. Partition cfe_part
=====================

The partition holds two ports (its ports 0 and 1 are top-level ports 2k and
2k + 1 for instance ``u_partk``) and the read channel. Its ports are listed
in the table below. All are in the ``core_clk`` domain and lie on its south
edge.

=====================  =====  =====  ==============================================
Port                   Dir    Width  Description
=====================  =====  =====  ==============================================
``core_clk``           in     1      core clock
``core_rst_n``         in     1      synchronous reset, active low, synchronized
``client_data``        in     64     two client words
``client_valid``       in     2      word valids
``rd_req_valid``       in     1      read request
``rd_req_port``        in     1      requested port
``rd_blk_data``        out    66     block
``rd_blk_valid``       out    1      block valid
``rd_blk_port``        out    1      block's port
``fill``               out    16     two 8-bit saturated fills
``proto``              out    4      two 2-bit protocol codes
``cfg_enable``         in     2      ``ENABLE`` per port
``cfg_adapt``          in     2      ``ADAPT`` per port
``cfg_low``            in     16     ``LOW`` per port
``cfg_high``           in     16     ``HIGH`` per port
``cfg_hysteresis``     in     8      ``HYSTERESIS`` per port
``cfg_force``          in     2      ``FORCE`` per port
``cfg_force_proto``    in     4      ``FORCE_PROTO`` per port
``sts_lock``           out    2      lock state
``sts_lock_loss``      out    2      one-cycle pulse per lock loss
``sts_delete``         out    2      one-cycle pulse per deletion
``sts_insert``         out    2      one-cycle pulse per inserted block
``sts_overflow``       out    2      one-cycle pulse per dropped block
``sts_underflow``      out    2      one-cycle pulse per empty read
``scan_en``            in     1      scan shift enable
``scan_mode``          in     1      scan mode
``scan_in``            in     2      scan chain inputs
``scan_out``           out    2      scan chain outputs, 0 when ``scan_mode`` is 0
=====================  =====  =====  ==============================================

Every input but the clock and the scan ports, ``core_rst_n`` included, passes
a register at the partition edge. A change on ``cfg_*`` in cycle n is
therefore in use from cycle n + 1, and the partition enters and leaves reset
one cycle after ``core_rst_n``.

A request on ``rd_req_*`` in cycle n gives its block on ``rd_blk_*`` in
cycle n + 4 (the partition input register at edge n + 1 is edge 3 of the read
channel). The partition's ``fill`` output follows a pointer change by one
edge. The ``sts_*`` pulses come from registers.

8. Changes between releases
===========================

ECO 5 changed the behaviours below at both speed grades.

=====================================  ========================================  ========================================
Behaviour                              Release 1.0 to 1.5                        Release 1.6 (ECO 5)
=====================================  ========================================  ========================================
transfer abandoned by an APB reset     carried out by the core                   never carried out (section 6.2)
before its access phase
transfer cut by a core reset that      could end with ``apb_pslverr`` = 1 and    never ends with ``apb_pslverr`` = 1
falls 4 to 5 ``apb_pclk`` cycles       still take effect                         after taking effect (section 6.1)
after an earlier one
=====================================  ========================================  ========================================

ECO 4 changed the behaviour below at both speed grades. Release 1.4 is
Release 1.3 with the spare cells of ECO 3 and behaves as Release 1.3, as the
middle column says.

=====================================  ========================================  ========================================
Behaviour                              Release 1.3 and 1.4                       Release 1.5 (ECO 4)
=====================================  ========================================  ========================================
frame cut by a change of the protocol  not marked: the held half is discarded,   closed by one error block, which takes
in use while a 10GBASE-R port is       and a block arriving in the cycle of the  the place of the first block stored from
shifted                                change is written as it arrived, also     the cycle of the change on, also when
                                       when the held half is the frame's start   the held half is the frame's start
                                                                                 (sections 3.5.2 and 3.7)
=====================================  ========================================  ========================================

ECO 2 changed the behaviours below at both speed grades. Release 1.2 is
Release 1.1 at 1.5 GHz and behaves as Release 1.1. Releases 1.1 and 1.2 stay
buildable as they were signed off, and behave as the middle column says.

=====================================  ========================================  ========================================
Behaviour                              Release 1.1 and 1.2                       Release 1.3 (ECO 2)
=====================================  ========================================  ========================================
deletion at 10GBASE-R                  whole idle blocks, in a gap that keeps    idle columns, in a gap that keeps at
                                       at least four characters; a stream of     least five characters before the column;
                                       64-byte frames offers one deletable       every gap of 64-byte frames offers one
                                       block in every second gap                 column (section 3.5.1)
blocks written at 10GBASE-R            the blocks as they arrived                the blocks as they arrived while
                                                                                 aligned, re-encoded pairs of halves
                                                                                 while shifted (section 3.5.2)
rate windows of an FC port             counted when the port was enabled and     also only when no 64 cycles in a row
                                       locked in all 1024 cycles; silent         pass without a client word; silent
                                       windows read 16GFC                        windows and dropouts are not counted
                                                                                 (section 3.4)
adaptation of an FC port               from the first rate decision              from the family decision (section 3.5)
``DELETE_COUNT`` and ``sts_delete``    one per deleted idle block                one per arriving block that loses one
                                                                                 or both columns, or per deleted idle
                                                                                 block at FC
=====================================  ========================================  ========================================

ECO 1 changed the behaviours below from Release 1.0. Release 1.0 stays
buildable as it was signed off, and behaves as the left column says.

=====================================  ========================================  ========================================
Behaviour                              Release 1.0                               Release 1.1 (ECO 1)
=====================================  ========================================  ========================================
rate of an FC port                     set by the first completed window after   set by the first window in which the
                                       a reset or enable, even a partly filled   port was enabled and locked in all 1024
                                       one; a 32GFC client that starts late      cycles; later changes need two such
                                       shows 16GFC for about two windows         windows in a row (section 3.4)
frame cut by a disable                 not marked; a pending error block is      closed by one error block after the
                                       discarded                                 last stored block (section 3.7)
lock loss at a disable                 a block cut before the disable can still  none counted from the first cycle in
                                       count one lock loss in the first          which the port sees ``ENABLE`` = 0
                                       disabled cycle
=====================================  ========================================  ========================================

The ports, pins and registers of both levels are unchanged in every release.
Register fields, reset values and the register map are the same; only the
behaviours above differ.
