=======================
Nantucket-CMP interface
=======================

Seen from outside, Nantucket-CMP is a stream-to-stream block with a register
node. Pages come in on the west stream, one output beat goes out on the east
stream for each input beat, and dictionary records ride in the free bytes of
the output. A register ring on the north edge sets the trainer up and reads
counters back. This document gives everything a testbench needs to check the
block from its ports, for the top module ``nantucket`` at any accepted value of
its parameter ``HASH_POSITIONS``, which is 3 by default.

Bytes are numbered little endian throughout. Byte i of a bus is bits
[8i+7:8i].


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, drives the ``SE`` pin of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses both reset synchronizers and blocks every macro write
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs, stitched after synthesis (unused in RTL)
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, stitched after synthesis (tied to 0 in RTL)
   * - ``in_tdata``
     - in
     - 256
     - ``clk``
     - input beat, 32 bytes
   * - ``in_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``in_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a page
   * - ``in_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``out_tdata``
     - out
     - 256
     - ``clk``
     - output beat, page bytes then record bytes
   * - ``out_tkeep``
     - out
     - 32
     - ``clk``
     - valid bytes, contiguous from byte 0
   * - ``out_tuser``
     - out
     - 56
     - ``clk``
     - token map, record start and epoch (see `Output beat`_)
   * - ``out_tvalid``
     - out
     - 1
     - ``clk``
     -
   * - ``out_tlast``
     - out
     - 1
     - ``clk``
     - the input beat's ``tlast``, 0 on a record-only beat
   * - ``out_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     -
   * - ``ring_in_frame``
     - in
     - 48
     - ``ring_clk``
     - ring frame (see `Register ring`_)
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     -
   * - ``ring_out_frame``
     - out
     - 48
     - ``ring_clk``
     -


Streams
=======

Both streams follow AXI4-Stream. A transfer happens at a rising edge of
``clk`` with valid and ready both high. Valid never waits for ready. Data,
keep, user and last stay stable while valid is high and ready is low.

A page is the run of input beats up to and including the beat with
``in_tlast``. Any length is allowed, and 128 beats is the normal page.

``in_tready`` is high only when none of these holds: the pipeline is stalled,
the core is in reset, the memories are being cleared after a core reset, or
``CONTROL.record_hold`` is holding the input (see `Record`_).

The pipeline is stalled in the cycle after an edge at which the output
register keeps a beat with ``out_tready`` low, or the skid buffer holds one,
and moves again once the skid buffer has drained. With nothing in flight it
keeps moving, so ``in_tready`` stays high while ``out_tready`` is low until a
beat reaches the output register. At full rate into an empty pipeline, 12 beats
enter before it stops.

Every accepted input beat gives exactly one output beat with page content, and
the output beats keep the input order. No beat is lost, duplicated or
reordered under backpressure. Between them the block may send record-only
beats where the input has a gap.


Latency
=======

When ``out_tready`` stays high, an input beat transferred at edge t raises
``out_tvalid`` for its output beat after edge t+11, and the output transfer
happens at edge t+12. The latency, the output transfer edge minus the input
transfer edge, is 12 for every beat.


Output beat
===========

Page content is packed from byte 0 in input order. Each input byte that no
accepted match covers appears as a literal byte. Each accepted match appears
as a 4-byte token, placed where the match starts, and the other bytes it covers
produce nothing. Record bytes follow the page bytes in the same beat. A
record-only beat holds record bytes from byte 0 and no page content.
``out_tkeep`` covers the page bytes plus the record bytes.

.. list-table:: ``out_tuser``
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - [31:0]
     - token map, bit i set when output byte i is a token byte
   * - [37:32]
     - record start, the index of the first record byte (0 to 32, where 32
       means no record byte and 0 marks a record-only beat)
   * - [53:38]
     - epoch number of the page's dictionary (0 when the epoch is not valid,
       and on a record-only beat)
   * - [54]
     - epoch valid, set when the page may hold tokens (0 after a core reset
       until the first swap, and 0 on a record-only beat)
   * - [55]
     - page beat, 1 when the beat carries page content and 0 on a record-only
       beat

A token is a little-endian 32-bit word starting at the token's first byte.

.. list-table:: Token
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - [9:0]
     - dictionary line
   * - [10]
     - offset, 0 for line bytes 0 onward, 1 for line bytes 8 onward
   * - [15:11]
     - length, 5 to 16
   * - [31:16]
     - zero

Every accepted match is at least 5 bytes long, so its token lies inside the
bytes it replaces.


Matching
========

Windows and hash
----------------

``HASH_POSITIONS`` may be 2, 3 or 4. The window positions are j * step for
j = 0 to ``HASH_POSITIONS`` - 1, with step = ((32 / ``HASH_POSITIONS``) / 8) * 8
in integer division. That gives 0, 8, 16 for 3 positions, 0, 8, 16, 24 for 4
and 0, 16 for 2. The window at position p is input bytes p to p+7.

An 8-byte window b0 to b7 forms four 16-bit chunks c_i = {b(2i+1), b(2i)} for
i = 0 to 3. Its hash is

   H = c0 ^ rotl16(c1, 5) ^ rotl16(c2, 10) ^ rotl16(c3, 15)

where rotl16(x, n) rotates a 16-bit value left by n. H[1:0] is the bucket bank,
H[9:2] the bucket word and H[15:10] the check tag. A zero window gives H = 0.
The window "ABCDEFGH" gives c0 = 0x4241, c1 = 0x4443, c2 = 0x4645,
c3 = 0x4847 and H = 0x7B13, so bank 3, word 196, tag 30.

Memory layout
-------------

The dictionary holds two halves of 1024 lines of 16 bytes. Line L of half E is
in dictionary bank L % 8 at address {E, L[9:3]}, and line byte i is bits
[8i+7:8i] of the 128-bit word.

A 64-bit bucket word holds half E in bits [32E+31:32E]. In each half the newest
entry is the low 16 bits and the older entry the high 16 bits. An entry is
{tag[5:0], line[9:0]}, with the tag in the top 6 bits. There is no valid bit,
and a cleared entry reads as line 0 with tag 0.

The trainer keeps ``active_half``, which is 0 after a core reset and toggles at
each swap. The other half is the idle half.

Steps for each accepted beat
----------------------------

1. Each window is hashed.
2. Bucket arbitration. Window j requests bank H[1:0] at word H[9:2]. Requests
   for the same bank and word share one read. A window loses, and is dropped,
   when a lower position has claimed its bank for another word, or when the
   trainer takes its bank (see `Trainer bank access`_).
3. Tag select, with the page's half E. The candidate is the newest entry of
   half E if its tag equals the window's tag, else the older entry if its tag
   equals, else there is no candidate. There are no candidates at all while
   the page's epoch is not valid.
4. Dictionary arbitration. Candidate line L requests bank L % 8 at address
   {E, L[9:3]}. Requests for the same bank and address share one read.
   Otherwise the lower position wins and the loser is dropped. The trainer
   takes banks as in step 2.
5. Compare. The candidate at p compares input bytes p to min(p+15, 31) with
   line bytes 0 onward. Its length is the number of equal bytes before the
   first difference (at most 16, or 8 at p = 24), and it matches when the
   length is at least 8.
6. Continuation, with 4 positions only. When the candidate at position 24
   matched all 8 bytes, its line is held, whether or not the resolver accepts
   it. The next accepted beat of the same page compares its bytes 0 to 7 with
   line bytes 8 to 15, and c is the number of equal bytes before the first
   difference. Nothing is held across a beat with ``tlast``, and a hold stays
   through input gaps. With 2 or 3 positions there is no window at 24, so no
   line is held and no beat has a continuation.
7. Resolve. The continuation comes first and is accepted when c is at least
   5. It covers bytes 0 to c-1 and gives the token {line, offset 1, length c}.
   Then the candidates follow in position order. A match is accepted unless its
   first byte is already covered. It then covers p to p+length-1 and gives the
   token {line, offset 0, length}.
8. Output, as under `Output beat`_.

A window counts as one dropped candidate when its page's epoch is valid and it
lost its bucket read, or when it had a tag hit and lost its dictionary read,
to another position or to the trainer. A shared read is not a loss, and
neither is a candidate that the resolver drops.

Example: zero pages
-------------------

Take an active epoch 7 in half 1, whose line 5 is 16 zero bytes, and whose
bucket bank 0, word 0 holds {tag 0, line 5} as the newest entry of half 1.
Every window of a zero beat hashes to 0, so by default the windows at bytes 0,
8 and 16 share one read of bucket bank 0, word 0, and one read of dictionary
bank 5 at address 0x80.

All three windows match with length 16. The resolver accepts position 0 (bytes
0 to 15), drops 8 and accepts 16 (bytes 16 to 31). No line is held, so every
beat of a zero page gives the same output.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - field
     - each beat
   * - tokens
     - {5, 0, 16} at byte 0, {5, 0, 16} at byte 4
   * - page bytes
     - ``05 80 00 00 05 80 00 00``
   * - token map
     - 0x000000FF
   * - ``out_tkeep``, no record pending
     - 0x000000FF, record start 32
   * - ``out_tkeep``, record pending
     - up to 0xFFFFFFFF, record start 8
   * - epoch field, epoch valid, page beat
     - 7, 1, 1

Each beat adds 32 to the matched bytes counter, 2 to the tokens counter and
nothing to dropped candidates.

With 4 positions the first beat is the same, but the window at byte 24 also
matches all 8 bytes, so line 5 is held. Each later beat then gives the
continuation {5, 1, 8} at byte 0, {5, 0, 16} from position 8 at byte 4 and
{5, 0, 8} from position 24 at byte 8, which makes 12 page bytes
(``05 44 00 00 05 80 00 00 05 40 00 00``) with token map 0x00000FFF and adds 3
to the tokens counter. In those beats the resolver drops position 16.

Example: continuation
---------------------

This example needs 4 positions. Line 300 of the active epoch holds
"ABCDEFGHIJKLMNOP", and the bucket entry {tag 30, line 300} sits in bank 3,
word 196, the bucket of "ABCDEFGH". A beat without ``tlast`` holds 24 spaces
(0x20) and then "ABCDEFGH". The three space windows share one read of bucket
bank 0 and find no candidate, so the beat gives 24 literal bytes and then the
token {300, 0, 8} (``2c 41 00 00``), 28 page bytes with token map 0x0F000000.
Line 300 is held.

If the next accepted beat of the page is "IJKLMxyz" followed by 24 spaces, then
c = 5. The continuation token {300, 1, 5} (``2c 2d 00 00``) covers bytes 0 to
4, and bytes 5 to 31 follow as literals, 31 page bytes with token map
0x0000000F. If the beat starts with "IJKxyzuv" instead, c = 3, the
continuation is dropped and all 32 bytes are literals. If the first beat had
carried ``tlast``, nothing would be held. With 3 positions no window starts at
byte 24, so the first beat gives 32 literal bytes and nothing is held.

The choice of filler matters. Had bytes 0 to 7 been "abcdefgh", whose hash
also falls in bucket bank 3 but at word 233, position 0 would have won bank 3
and the window at position 24 would have been dropped and counted.


Trainer
=======

Sampling
--------

Accepted beats are numbered from 0 after a core reset, and the count runs on
every accepted beat, through records and clears. A sample is taken from beat n
when n is a multiple of 2^k, with k = max(``SAMPLE_SHIFT``, 2), and the trainer
is filling in the moving cycle in which the beat leaves the hash stage
(cycle 1). It fills from the end of a clear until the idle epoch is complete,
so beats that pass while a swap is in progress are counted but not sampled.
The first beat accepted after a core reset is sampled.

A sample is the 16-byte string S = bytes p to p+15 of the beat. The position p
steps through 0, 8, 16, 0 and so on, one step for each sample taken, including
samples that are later dropped, and it starts at 0 after a core reset. A swap
does not restart it.

Sketch
------

Let a = H(S[0..7]) and b = H(S[8..15]). The row 0 index is
idx0 = (a ^ b)[9:0] and the row 1 index is idx1 = (a ^ rotl16(b, 8))[15:6].
The counter for index idx of row r is in sketch bank Cr, word idx[9:2], bits
[8 * idx[1:0] + 7 : 8 * idx[1:0]]. Counters are 8 bits and saturate.

Each sample updates both rows with new = min(old + 1, 255) by read-modify-write.
It is queued for promotion when min(old0, old1) < T and
min(new0, new1) >= T, where T is ``THRESHOLD``. For "ABCDEFGHIJKLMNOP",
a = 0x7B13 and b = 0x5E3E, so idx0 = 301 (bank C0, word 75, byte 1) and
idx1 = 277 (bank C1, word 69, byte 1).

Two conflicts cost a sample, and each adds 1 to the dropped samples counter. A
sample that meets an update in flight on the same sketch word is dropped whole
and leaves the counters as they were. A sample that is due for promotion but
finds the promotion queue (2 entries) full still updates both counters, and
only its promotion is lost. Its counts have then crossed T, so that string is
not promoted by a later sample either. A sample that is not due for promotion
is unaffected by a full queue. When no lookup needs its banks, a promotion
holds its queue entry for 6 moving cycles, from the edge that queues it to the
edge that frees it.

Promotion
---------

Promotion starts only after the clear of the idle half has finished. Each
promotion writes S to line ``wp`` of the idle half (bank ``wp`` % 8, address
{idle, ``wp``\ [9:3]}). It then rewrites bucket bank a[1:0], word a[9:2]: in the
idle half the older entry takes the newest one's value and the newest becomes
{a[15:10], ``wp``}, while the active half is written back unchanged. Then
``wp`` and the promotions counter each go up by 1. One promotion is done at a
time, so writes to one bucket word are serialized.

Completion and swap
-------------------

The idle epoch is complete when ``wp`` reaches 1024, or when a swap command
arrives over the ring, and a swap then starts unless it is refused. A swap is in
progress from its start, while its record is pending, until the clear of the
old half has finished (see `Clear`_).

A swap is refused, and counted in refused swaps, when ``wp`` is 0, when the
base-loaded flag is clear, when its epoch number would equal ``EPOCH_LIMIT``,
or when a swap is already in progress. These conditions are checked once, when
the swap would start. A refused automatic swap at ``wp`` = 1024 is counted
once, and the trainer then waits for a swap command. After a refused swap
command the trainer goes on filling, because an idle epoch with ``wp`` = 0
could otherwise never be filled.

A promotion that has started when a swap starts is finished, so its line is
in the record and counted in ``wp``. Promotions still queued are discarded and
not counted as dropped samples.

The epoch number of a swap is fixed when it starts. The trainer keeps a next
epoch number, and a starting swap takes that number for its record and adds 1
to the next epoch number at once. So while a swap is in progress, the next
epoch number (``NEXT_EPOCH``) already names the swap after it.

Record
------

The record of a swap is a 4-byte header followed by lines 0 to ``wp`` - 1 of the
idle half, 16 bytes each, byte 0 first. Its length is therefore 4 + 16 * ``wp``
bytes.

.. list-table:: Record header
   :header-rows: 1
   :widths: 12 88

   * - byte
     - content
   * - 0, 1
     - epoch number of the record, low byte first
   * - 2, 3
     - ``wp``, low byte first

For epoch 0x0107 with ``wp`` = 300 the header is ``07 01 2c 01`` and the record
is 4,804 bytes long.

Record bytes fill the output bytes that page content leaves free, and
record-only beats in input gaps, as far as the record buffer holds them, so a
beat may carry fewer record bytes than it has room for, or none. They run in
order across beats, from record start to the end of ``out_tkeep`` in each
beat, and one record is finished before the next begins. The input is not held
for a record unless ``CONTROL.record_hold`` is set. In that case, while a
record is pending, ``in_tready`` goes low at the next page boundary (after a
beat with ``tlast`` is accepted), or at once when no page is open, and stays
low until the last record byte is packed. Clearing ``CONTROL.record_hold``
releases a held input at once.

Until the first swap after a core reset no epoch is valid, and every page beat
carries 32 literal bytes and leaves no byte free. The first record therefore
drains only in input gaps, or with ``CONTROL.record_hold`` set, and a bench
that keeps the input at full rate must provide one of the two.

When the last record byte has been packed, the swap completes. The idle half
becomes the active half, the record's epoch number becomes the current epoch,
epoch valid is set and the swaps counter goes up by 1. The next epoch number is
left as it is. A page's epoch is fixed when its first beat reaches dictionary
arbitration, and the first page whose first beat gets there after the swap uses
the new epoch. Every record therefore reaches the output before any page beat
that carries its epoch number.

Clear
-----

Once no beat in dictionary arbitration or dictionary read still uses the old
half, and the page open at dictionary arbitration has ended, the trainer sets
``wp`` to 0 and clears the sketch (every word of both banks to 0, sampling
paused) and the new idle half of every bucket word (read-modify-write, active
half unchanged). It then starts filling again, and the swap is over.

Epoch numbers
-------------

Writing ``EPOCH_BASE`` sets the next epoch number to the base and sets the
base-loaded flag, at any time. A base written while a swap is in progress
leaves that swap's number, and its record header, as they are, and it becomes
the number of the next swap. A core reset clears the flag, and no swap starts
until the base is written again. Epoch numbers are 16 bits, and the next epoch
number wraps from 0xFFFF to 0.

.. list-table:: Numbering across two swaps
   :header-rows: 1
   :widths: 40 20 20 20

   * - event
     - record header
     - current epoch
     - next epoch
   * - ``EPOCH_BASE`` written as 0x0020
     -
     - 0
     - 0x0020
   * - first swap starts
     - 0x0020
     - 0
     - 0x0021
   * - ``EPOCH_BASE`` written as 0x0040
     -
     - 0
     - 0x0040
   * - first swap completes
     -
     - 0x0020
     - 0x0040
   * - second swap starts
     - 0x0040
     - 0x0020
     - 0x0041

After a core reset every macro word is written to 0, with all 14 banks cleared
in parallel, and ``in_tready`` is low meanwhile (see `Resets`_). Then
``active_half`` is 0, no epoch is valid, the current and next epoch numbers
and ``wp`` are 0, and the trainer fills half 1.

Trainer bank access
-------------------

Trainer accesses to bucket and dictionary banks (line writes, record reads,
bucket read-modify-writes and clears) use only cycles in which the pipeline
moves and no lookup needs that bank. A trainer request that has waited 16 such
moving cycles takes the bank in the next moving cycle, and every lookup that
loses it is dropped and counted as in step 2 or 4. Stall cycles neither grant
nor count.


Register ring
=============

Frame
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - [47]
     - done
     - set by the node that acted on the frame
   * - [46]
     - busy
     - set by that node when the access had no effect and must be repeated
   * - [45:42]
     - hop
     - nodes still to pass before the target
   * - [41:40]
     - op
     - 0 no operation, 1 read, 2 write, 3 no operation
   * - [39:32]
     - address
     - register address
   * - [31:0]
     - data
     - write data, or read data in the answer

The node registers each valid frame and sends it on in the next ``ring_clk``
cycle, so ``ring_out_valid`` follows ``ring_in_valid`` by one cycle. A frame
with done = 0 and hop = 0 is for this node, which sets done = 1, sets busy to
its answer and acts. A read answer carries the register in the data field. An
answer changes no other field, so a write answer keeps the written data. A
frame with done = 0 and a nonzero hop is sent on with hop - 1, and a frame with
done = 1 is sent on unchanged.

.. list-table:: Frame examples at this node
   :header-rows: 1
   :widths: 40 30 30

   * - access
     - frame in
     - frame out
   * - read ``ID``
     - 0x0100_0000_0000
     - 0x8100_4E54_0001
   * - write 20 to ``THRESHOLD``, accepted
     - 0x0202_0000_0014
     - 0x8202_0000_0014
   * - write 20 to ``THRESHOLD``, crossing busy
     - 0x0202_0000_0014
     - 0xC202_0000_0014
   * - write for a node three hops further
     - 0x0E02_0000_0014
     - 0x0A02_0000_0014

Registers
---------

All registers are 32 bits. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 12 50

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x4E540001
     -
   * - 0x01
     - ``STATUS``
     - RO
     -
     - [0] core in reset (from the fall of ``rst_n`` to the second
       ``ring_clk`` edge after it rises), [1] crossing busy, [2] snapshot
       held (a snapshot has completed since the ring reset)
   * - 0x02
     - ``THRESHOLD``
     - RW
     - 8
     - [7:0] promotion threshold T
   * - 0x03
     - ``SAMPLE_SHIFT``
     - RW
     - 4
     - [3:0] sampling rate k (values below 2 act as 2)
   * - 0x04
     - ``EPOCH_BASE``
     - RW
     - 0
     - [15:0] next epoch number to use
   * - 0x05
     - ``EPOCH_LIMIT``
     - RW
     - 0xFFFF
     - [15:0] epoch number that no swap may reach
   * - 0x06
     - ``CONTROL``
     - RW
     - 0
     - [0] ``record_hold``
   * - 0x07
     - ``COMMAND``
     - WO, reads 0
     -
     - [0] swap, [1] snapshot (events, both may be set in one write)
   * - 0x10 to 0x19
     - counters
     - RO
     - 0
     - as of the last snapshot (see the counter table)
   * - 0x1A
     - ``EPOCH_STATE``
     - RO
     - 0
     - as of the last snapshot: [15:0] current epoch, [16] epoch valid,
       [17] base loaded, [28:18] ``wp``
   * - 0x1B
     - ``NEXT_EPOCH``
     - RO
     - 0
     - as of the last snapshot: [15:0] next epoch number (during a swap,
       the number after the record's)

Reads of RW registers return the last accepted write, kept in a ring-side
copy that the ring reset returns to the reset value. Writes to read-only
addresses (0x00, 0x01 and 0x10 to 0x1B) are ignored and answered with
busy = 0, also while the core is in reset or the crossing is busy. Unmapped
addresses read 0, ignore writes and answer with busy = 0.

Writes to 0x02 to 0x07 cross to the core by a 4-phase request and acknowledge
handshake, with two-flop synchronizers both ways. A write that finds the
crossing busy, or the core in reset, is answered with busy = 1 and has no
effect, and the ring master repeats it. A written value takes effect once in
the core, and a write has taken effect in the core once ``STATUS[1]`` reads 0
after it. Writing another register later does not apply it again, and a
command acts once for each write. The beat at which a new ``THRESHOLD`` or
``SAMPLE_SHIFT`` first applies is not fixed, so a bench that compares exact
results writes them while the input is idle.

A snapshot copies the core's counters and epoch state, all from one core
cycle, into a snapshot register that is never reset. The ring side copies that
register into its read registers when the acknowledge arrives. Reads of 0x10
to 0x1B while the core is in reset return 0 with busy = 1.

Counters
--------

Core counters are 32 bits and wrap. They reset with the core, together with
the core's copy of the configuration registers and the epoch state.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - address
     - counter
     - counts
   * - 0x10
     - pages
     - beats with ``tlast`` packed
   * - 0x11
     - beats
     - page beats packed
   * - 0x12
     - tokens
     - tokens packed
   * - 0x13
     - matched bytes
     - sum of the lengths of packed tokens
   * - 0x14
     - literal bytes
     - literal bytes packed
   * - 0x15
     - dropped candidates
     - windows dropped as under `Steps for each accepted beat`_
   * - 0x16
     - dropped samples
     - samples dropped on a busy sketch word, and promotions lost to a full
       queue
   * - 0x17
     - promotions
     - strings written to the idle epoch
   * - 0x18
     - refused swaps
     - swaps refused
   * - 0x19
     - swaps
     - swaps completed


Resets
======

Each reset enters through a synchronizer that asserts at once and releases on
the second edge of its own clock. ``rst_n`` also enters one on ``ring_clk``,
which gives the ring side the core's reset state (``STATUS[0]``). With
``test_mode`` = 1 the raw reset passes around the synchronizer flops. The synchronized core reset forces
``in_tready`` and ``out_tvalid`` low at once, and the synchronized ring reset
forces ``ring_out_valid`` low at once. All other flops reset synchronously,
except the snapshot register, which is never reset.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - reset
     - minimum low time
     - effect when asserted alone
   * - ``rst_n``
     - 40 ns (4 ``ring_clk`` periods, so the ring side cancels any request
       before the core leaves reset)
     - The pipeline, skid buffer, trainer, epoch state, counters, the core's
       configuration registers and the core side of the crossing are cleared.
       Beats in flight are lost. A pending write request from the ring is
       cancelled and has no effect. The ring keeps forwarding frames. While
       the memories are cleared, ``in_tready`` stays low for 258 cycles after
       the core's synchronizer releases. The pipeline is empty then and never
       stalls, so ``out_tready`` does not delay the clear.
   * - ``ring_rst_n``
     - 30 ns (3 ``ring_clk`` periods)
     - The ring-side register copies, the ring copies of the counters and the
       ring side of the crossing are cleared. A frame in the node is lost. Core
       traffic goes on, and the core keeps the configuration it was last given.

The ring master sends no frame during a ring reset or for 3 ``ring_clk`` cycles
after it. After a reset of one domain the two copies of the configuration can
disagree. A ring reset returns the ring-side copies to their reset values while
the core keeps its own, and a core reset does the opposite. The ring master
therefore rewrites the configuration after either reset, and after a core reset
it writes ``EPOCH_BASE`` before any swap can start.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - windows on one bucket word
     - one shared read, and every window gets the word
   * - candidates on one dictionary line
     - one shared read, and every candidate gets the line
   * - two lookups on one bank, different word or line
     - the lower position wins, the loser is dropped and counted
   * - trainer and lookup on one bank
     - the trainer uses only moving cycles that no lookup needs. After 16
       moving cycles of waiting it takes the bank in the next moving cycle,
       and the losing lookup is dropped and counted
   * - trainer rewrite and lookup read of one bucket word
     - order free, since the active half is written back unchanged
   * - two trainer writes to one bucket word
     - serialized, one promotion at a time
   * - sample and an update in flight on the same sketch word
     - the sample is dropped and counted, the counters are unchanged, and the
       sample position still steps
   * - sample due for promotion and a full promotion queue
     - the counters are updated, the promotion is lost and counted
   * - swap command and a swap in progress, up to the end of its clear
     - the command is refused and counted, and the trainer goes on as before
   * - swap command and snapshot command in one write
     - the swap is handled first, so a swap refused at once is in the
       snapshot's refused swaps count, and a swap that starts shows in its
       next epoch number
   * - ring write and a busy crossing or a core reset
     - busy answer, no effect, and the ring master repeats the write
   * - ring write in the crossing and a ring reset
     - free, the write may or may not take effect
   * - ring write in the crossing and a core reset
     - the request is cancelled and the write has no effect
   * - snapshot and a core reset
     - a snapshot command during a core reset is refused with busy. A core
       reset during a snapshot transfer leaves the ring copies either as they
       were or holding the whole new snapshot, because the snapshot register
       is never reset and cannot be torn
   * - ``EPOCH_BASE`` write and a swap in progress
     - the swap keeps the number in its record header, and the written base
       becomes the number of the next swap
   * - ``EPOCH_LIMIT`` write and a swap in progress
     - the limit is checked when a swap starts, so the new limit applies from
       the next swap
   * - swap and a page in progress
     - the page keeps the epoch fixed at its first beat
   * - clear of the old half and a page still using it
     - the clear waits until that page has ended
   * - a pending record and ``CONTROL.record_hold``
     - the current page finishes, or at once when no page is open, then
       ``in_tready`` stays low until the last record byte is packed or
       ``record_hold`` is cleared
   * - page bytes and record bytes in one beat
     - page bytes first, record bytes in the rest of the beat
