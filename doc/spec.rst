===========================
Nantucket-CMP specification
===========================

Nantucket-CMP is the compression engine that the CXL memory expander uses to
demote cold 4 KB pages. Two engines run side by side and take 64 GB/s
together. Each compresses pages against a 16 KB dictionary of frequent 16-byte
strings, which it samples from the pages themselves and retrains while it
runs. A page arrives as 128 beats of 32 bytes on the west stream, and every
beat leaves on the east stream 12 cycles later as literal bytes and 4-byte
match tokens, packed from byte 0.

Two dictionaries, called epochs, share the memories. The active epoch is only
read, and the trainer fills the idle one. When the idle epoch is complete, the
engine sends it downstream as a record and then makes it active. Each epoch has
a 16-bit number and each page beat carries the number of the epoch it was
compressed with, so the decoder elsewhere can expand pages of older epochs for
as long as it keeps their records.

The block is implemented flat in ASAP7 at 1.0 GHz, with about 50,000 standard
cells and 14 SRAM macros. Revision A is signed off first. Revision B is the same
logic in a shorter outline, made for the next stepping of the CXL controller to
the north.

Every target in this document is the specification's (Nantucket-CMP block
implementation specification). What is seen at the ports and registers, with
exact values, is in *Nantucket-CMP interface*, and we don't repeat it here.


Data flow
=========

Data runs from west to east. A beat is registered at the west edge and hashed
at ``HASH_POSITIONS`` byte positions. The hashes address four bucket banks,
whose words name candidate dictionary lines. The candidates address eight
dictionary banks, and the lines that come back are compared with the input
bytes. The resolver picks the matches, the compactor squeezes out the bytes
that tokens replace, and the packer fills the east output register with page
bytes and then record bytes. The beat itself travels in a 256-bit delay
line beside this path, from the input register to the comparators and on to the
packer.

The trainer sits beside the lookup path. It samples strings from accepted
beats, counts them in a sketch, writes frequent ones into the idle epoch, and
reads the finished epoch back out for the record. It uses the bucket and
dictionary banks only in cycles that no lookup needs, so the pipeline never
waits for it.

A register ring on the north edge carries thresholds, the sampling rate, epoch
control and counter snapshots. It runs on its own 100 MHz clock.


Hashing and matching
====================

The hashers take the 8-byte windows that start at ``HASH_POSITIONS`` positions
of the beat. The positions are spread 32 / ``HASH_POSITIONS`` bytes apart,
rounded down to a multiple of 8. As built, that puts the windows at bytes 0, 8
and 16 (`Hash positions`_ gives the choice), and the planned value adds a window
at byte 24. Each window gives a 16-bit hash in GF(2) XOR form. Its low two bits
pick the bucket bank, the next eight the word in that bank, and the top six are
the check tag.

A bucket word holds one half for each epoch. Each half is a two-deep chain of
16-bit entries, each a 10-bit line number and a 6-bit tag. In the page's half,
the newest entry whose tag equals the window's tag gives the candidate line.
An epoch has 1024 lines of 16 bytes, and line L of half E sits in dictionary
bank L mod 8 at word {E, L / 8}.

A candidate at position p compares input bytes p to p+15 with its line, so
the window at byte 16 compares all 16 bytes up to the end of the beat. It
matches when at least the first 8 bytes are equal, and its length is the number
of equal bytes before the first difference.

With 4 positions, the window at position 24 has only 8 bytes in its beat.
When all 8 match, its line is held, and the next accepted beat of the same page
compares its bytes 0 to 7 with bytes 8 to 15 of that line. This continuation is
the only way a match crosses a beat, so we need no lookahead and no second
read. It pairs consecutive accepted beats of one page whatever gap lies between
them, and it ends at ``tlast``. A continuation of fewer than 5 bytes is dropped
before it covers anything. With 2 or 3 positions there is no window at
byte 24, so in the block as built no match continues into the next beat.

The resolver takes the continuation first and then the candidates in position
order. A candidate whose first byte is already covered is dropped. Each
accepted match becomes a token that names the line, the offset in it (0 or 8)
and the length. Since every accepted match is at least 5 bytes long, its 4-byte
token always fits inside the bytes it replaces, and page content never needs
more than 32 bytes of an output beat.

Requests for the same bucket word, or for the same dictionary line, share one
read. Other requests for one bank are served by fixed priority, lower position
first. The loser is dropped and counted. We accept that loss so that the
pipeline never waits on a bank and the latency never varies.


Pipeline and latency
====================

One beat enters per cycle. Every stage register is clock-gated by its stage
enable. At cycles 2 and 4 the arbitration logic drives the macro pins directly,
and the macro's own input latch is the register at the end of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 20 44 30

   * - cycle
     - stage
     - work
     - place
   * - 0
     - input
     - ``in_tdata`` registered
     - west edge
   * - 1
     - hash
     - window hashes
     - west end (x 0 to 32)
   * - 2
     - bucket arbitration
     - windows onto four bucket banks
     - pins of B0 to B3
   * - 3
     - bucket read
     - 256x64 word registered
     - channels 1 and 2
   * - 4
     - dictionary arbitration
     - tag and epoch select, candidates onto eight dictionary banks
     - band above the dictionary row
   * - 5
     - dictionary read
     - 256x128 line registered
     - channels 2 to 5 and the east end
   * - 6
     - return crossbar
     - eight bank lines onto the candidate lines, registered at the comparators
     - band above the dictionary row
   * - 7
     - compare
     - 16-byte compares, and the continuation compare with 4 positions
     - band above the dictionary row
   * - 8
     - resolve
     - coverage mask and token fields
     - band, east of the comparators
   * - 9
     - compaction
     - prefix counts of kept bytes
     - band, east part
   * - 10
     - compaction
     - byte shifter
     - band, east part
   * - 11
     - pack
     - page bytes, then record bytes, into the east output register
     - east edge

With ``out_tready`` high, a beat accepted at edge t is transferred on the east
stream at edge t+12. The latency is the same for every beat because no stage
ever waits on another unit. The specification allows 16 cycles, since the page
packer downstream keeps page descriptors in a delay line matched to this one.


Flow control
============

The stall register at the east edge rises on an edge at which the output
register keeps a beat with ``out_tready`` low, or the skid buffer holds one,
and falls once the skid buffer has drained. An empty pipeline is never stalled.
In the next cycle the registered stall drives the enables of the stage clock
gates, about a hundred of them, and drives ``in_tready`` through a buffer tree.
The flops are never enabled one by one, and the input stage and ``in_tready``
always agree because one register drives both. Copies of the stall register,
loaded from the port on the same edge, may be placed near distant loads to
shorten wires.

The output register and a one-entry skid buffer pop on the port's
``out_tready`` and hold the beat still in flight while the stall spreads. One
entry is enough because the stall register samples ``out_tready`` itself at the
east edge, so at most one beat is in flight when the pipeline stops. The stall
stays up until the skid buffer drains.

Each macro clock comes through its own clock gate, enabled with its stage, so
a stall reaches every macro. A stalled macro latches no new address and keeps
its read data on its outputs until the stage moves again. The macros return
read data on writes too, so a bank whose outputs hold a lookup word that has
not been registered yet counts as busy for the trainer.


Trainer and epochs
==================

Sampling and counting
---------------------

The trainer samples one 16-byte string every 2^k accepted beats while it is
filling, taking bytes 0, 8 or 16 of the beat in turn. The beat count runs on
through records and clears, and the position steps only when a sample is
taken. The rate k is set over the ring and is at least 2, so each
read-modify-write of the sketch finishes before the next sample arrives. The
sketch is a count-min sketch with two rows of 1024 saturating 8-bit counters,
one row in each of the two 256x32 banks.

A sample that meets an update in flight on the same word is dropped and
counted. A sample due for promotion that finds the 2-entry promotion queue full
still updates the sketch, and only its promotion is lost and counted. The
counts are written back in any case, because a sample is known to be due only
from the counts it reads.

A string is queued for promotion when the smaller of its two counts crosses
the threshold T, meaning that the old minimum was below T and the new minimum
is at least T. We use a crossing rather than equality so that a count
saturated at T = 255 does not promote the same string at every sample. A
string whose counts collisions have already carried past T before its own
sample is not promoted. We accept that miss, because the trainer cannot tell
which strings it has already promoted.

Promotion
---------

Promotion writes the string to line ``wp`` of the idle epoch and inserts
{``wp``, tag} at the head of its bucket chain in the idle half of the bucket
word. The macros have no write mask, so each bucket insert is a
read-modify-write of the whole word, with the active half written back
unchanged. Writes to one bucket word are serialized. The active half and the
active epoch's lines are never changed, so a lookup that reads a word while the
trainer rewrites it sees the same active half either way.

Trainer accesses use only cycles in which the pipeline moves and no lookup
needs the bank. A trainer access that has waited 16 such cycles takes the bank
in the next moving cycle, and the lookup that loses is dropped and counted. A
stalled cycle neither grants nor counts, because a gated bank would return
stale data.

Record and swap
---------------

The idle epoch is complete when ``wp`` reaches 1024, or earlier on a swap
command from the ring. Promotion then stops, and the trainer reads the idle
epoch's lines in spare bank cycles into a small record buffer. The record is a
4-byte header (epoch number and ``wp``) followed by lines 0 to ``wp`` - 1. The
packer puts record bytes into the output bytes that page content leaves free,
and into whole beats where the input has a gap, as far as the record buffer
holds them. ``out_tuser`` marks where the record bytes start.

The input is not held for a record, so a record normally drains as fast as
pages compress. Incompressible pages at full rate leave no free bytes at all.
For that case firmware can set ``CONTROL.record_hold``, which holds
``in_tready`` low at the next page boundary, or at once when no page is open,
while a record is pending, until its last byte is packed.

When the last record byte has been packed, the idle epoch becomes active. A
page's epoch is fixed when its first beat passes dictionary arbitration, so the
new epoch applies from the first page that reaches that stage afterwards, and
the decoder always sees a record before any page that uses it. Before the first
swap after a core reset every page beat is 32 literal bytes, so the first
record leaves only in input gaps or under ``CONTROL.record_hold``.

Clear and refill
----------------

Once no beat in dictionary arbitration or read still uses the old epoch, and
the page open there has ended, training restarts. The trainer sets ``wp`` to 0
as the clear starts, then clears the sketch with sampling paused and the new
idle half of every bucket word. Promotion starts only after the clear has
finished. Bucket
contents are then a function of the record alone, so the reference model can
rebuild them from it. The swap counts as in progress until this clear has
finished, and a swap command before then is refused.

A cleared bucket entry reads as line 0 with tag 0, and there is no valid bit.
A swap is refused while ``wp`` is 0, so line 0 of every epoch that becomes
active has been written by a promotion and sent in its record.

Epoch numbers
-------------

The epoch number is 16 bits. It counts on from a base written over the ring,
which firmware restores after a reset. A swap takes its number when it starts,
and the next number goes up by 1 at the same time, so the record header is
known before the first record byte is read. A base written while a swap is in
progress therefore numbers the swap after it. A swap that would reach the epoch
limit, also written over the ring, is refused and counted, and the check is
made when the swap starts. A core reset clears a base-loaded flag, and no swap
starts until the base is written again. After a core reset no epoch is valid,
and the engine sends only literals until the first swap.


Register ring
=============

The ring node sits on the north edge in the ``ring_clk`` domain. It forwards
each frame in one ``ring_clk`` cycle and acts on the frame whose hop count
reaches zero. It holds the threshold, the sampling rate, epoch control, the
epoch base and limit, and read copies of the counters (pages, beats, tokens,
matched and literal bytes, dropped candidates, dropped samples, promotions,
refused swaps, swaps) and of the epoch state.

Writes reach the core through a request and acknowledge handshake. Commands
(swap, snapshot) cross as events, and a written value takes effect once in the
core. Counters reach the ring as a snapshot that the core copies on request into
a register that is never reset, so a core reset cannot tear a transfer. Both
directions are qualified by two-flop synchronizers, each behind the
``sync_2ff`` wrapper. The frame format and the register map are under
"Register ring" in *Nantucket-CMP interface*, and the outcome of each collision
under "Requests that meet".


Clocks and modes
================

======================  ============  ===================  ============  =================================
clock                   port          period (``func``)    period        relation
                                                            (``shift``)
======================  ============  ===================  ============  =================================
core clock              ``clk``       1.000 ns             10 ns
ring clock              ``ring_clk``  10 ns                10 ns         asynchronous to ``clk``
======================  ============  ===================  ============  =================================

=========  ===========  =============  ===========================================
mode       ``scan_en``  ``test_mode``  use
=========  ===========  =============  ===========================================
``func``   0            0              normal operation
``shift``  1            1              scan shift at 100 MHz on both clocks
=========  ===========  =============  ===========================================

The only paths between the two clock domains are the two handshakes, both
through synchronizers. Timing treats the two clocks as asynchronous and bounds
each crossing by a maximum delay.


Resets
======

Each domain has its own reset, ``rst_n`` for the core and ``ring_rst_n`` for
the ring. Each enters through a ``reset_sync`` wrapper that asserts at once and
releases on the second clock edge. ``rst_n`` also enters a third
``reset_sync`` on ``ring_clk``, which tells the ring side that the core is in
reset from the moment ``rst_n`` falls. The synchronized core reset forces
``in_tready`` and ``out_tvalid`` low at once, and the synchronized ring reset
does the same for ``ring_out_valid``. Every other flop resets synchronously,
because no ASAP7 scan flop has an asynchronous reset. The synchronizer flops
are not scanned, and ``test_mode`` passes the reset pin around them.

Each reset also clears its own side of every crossing, and each handshake stays
idle until both sides are out of reset. During a core reset the ring still
forwards frames and answers counter reads with zero and a busy flag. After a
core reset, ``in_tready`` stays low while the trainer writes every macro word
to zero. The clear uses only cycles in which the pipeline moves, because the
macro clocks are gated with the stall, but the pipeline is empty then and never
stalls, so the clear always takes the same time. We need that clear because the
macros power up unknown, while the sketch counters and bucket entries must
start at zero. The minimum length of each reset and what it does alone are
given under "Resets" in *Nantucket-CMP interface*.


Ports
=====

Every input is driven by ``BUFx4_ASAP7_75t_R``. In ``shift`` every port is
budgeted at 40% of the 10 ns period. The resets are asynchronous inputs bounded
by a maximum delay. Each port and its protocol are given under "Ports" and
"Streams" in *Nantucket-CMP interface*.

=======  ========================================================  =====  ====================================  =======
edge     ports                                                     pins   budget (``func``)                     load
=======  ========================================================  =====  ====================================  =======
west     ``in_tdata[255:0]``, ``in_tvalid``, ``in_tlast``,          259    400 ps in and out                     4 fF
         ``in_tready``
east     ``out_tdata[255:0]``, ``out_tkeep[31:0]``,                  347    450 ps in and out                     10 fF
         ``out_tuser[55:0]``, ``out_tvalid``, ``out_tlast``,
         ``out_tready``
north    ``ring_in_valid``, ``ring_in_frame[47:0]``,                 98     5 ns in and out                       6 fF
         ``ring_out_valid``, ``ring_out_frame[47:0]``
south    ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``,           38     scan ports 40% of their clock         4 fF
         ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
         ``scan_out[15:0]``
=======  ========================================================  =====  ====================================  =======


Memories
========

All 14 macros are the kit's fakeram views. Timing comes from a typical-only
Liberty model, so every macro delay in this document is an estimate and carries
the 10% derate that sign-off applies to such views.

=======  ===================  =====  ==============  ================================================  =============
name     macro                count  size (um)       contents                                          power (full
                                                                                                       rate)
=======  ===================  =====  ==============  ================================================  =============
D0..D7   ``fakeram_256x128``  8      16.72 x 84      dictionary, 1024 lines of 16 bytes for each of    5 mW each
                                                     the two halves
B0..B3   ``fakeram_256x64``   4      16.72 x 42      bucket words, two halves of two entries           3 mW each
C0, C1   ``fakeram7_256x32``  2      8.36 x 42       count-min sketch rows 0 and 1                     2 mW each
=======  ===================  =====  ==============  ================================================  =============

Each macro sits behind a wrapper (``ram_dictionary``, ``ram_bucket`` or
``ram_sketch``). Its clock comes through its own clock gate, and its writes
are blocked while ``test_mode`` is high.

The kit's behavioural views OR each write into the old word, which would make
the bench disagree with the reference model. We therefore simulate our own
model of each macro, with the same pins. A write replaces the word, contents
start as X, and the outputs go X after an edge with ``ce_in`` low. It serves the
RTL bench, gate simulation and the four-state reset run.


Floorplan
=========

Outline
-------

Revision A's core is about 304 um wide and 152 um tall, twice as long west to
east as it is tall, as the specification asks. The sizing is derived under
`Sizes and margins`_. We correct the outline from the first routed figures
before the pins are fixed.

Macro row
---------

All 14 macros stand in one row flush with the south core edge, 84 um tall, in
data-flow order from west to east. The smaller banks are stacked in pairs so
the row keeps one height. Macro pins face channels about 12 um wide,
which hold each bank's read register, its clock gate and its hold buffers.

========================  =================================================================================
x (um, first estimate)    content
========================  =================================================================================
0 to 32                   input registers and hashers (no macro)
32 to 86                  C0 over C1 (pins east), channel 1, B0 over B1 (pins west), B2 over B3 (pins east)
86 to 268                 channel 2, D0 and D1 back to back, channel 3, D2 and D3, channel 4, D4 and D5,
                          channel 5, D6 and D7 (D7 pins east)
268 to 304                packer, record buffer, skid buffer and east registers (no macro)
========================  =================================================================================

Channel 1 serves the sketch and B0/B1, channel 2 serves B2/B3 and D0, and each
later channel serves the two dictionary banks on either side of it. D7 faces
the east block of logic directly. The dictionary row runs from about x = 98 to
x = 268, so the address fan at cycle 4 and the return crossbar at cycle 6 each
span about 190 um.

Band
----

The band above the row, about 68 um tall in revision A, holds the logic. The
delay line, dictionary arbitration, the return crossbar and the comparators sit
above the middle of the dictionary row. Resolve, compaction and packing follow
toward the east edge. The trainer sits above the west macros, close to the
sketch and bucket banks, and the ring node sits on the north edge. Wires
between the band and the macro pins run over the macros on M5 to M7, because
the macros block only M1 to M4.

Pins
----

======  =====  ====================  ===========================================================================
edge    pins   layers                placement
======  =====  ====================  ===========================================================================
west    259    M4                    spread over the edge below 85% of revision A's core height (129 um)
east    347    M4                    spread over the edge below 129 um, in bit order
north   98     M5                    grouped above the ring node
south   38     M5                    ``clk`` and ``ring_clk`` at the south end of channel 4, the resets and test
                                     controls beside them, scan pins in the free x ranges (0 to 32, the
                                     channels, 268 to 304)
======  =====  ====================  ===========================================================================

West and east pins use the horizontal layers, north and south pins the
vertical one. Keeping the west and east pins below 129 um lets revision B keep
them in place. South pins stay clear of the macros, whose edge is flush with
the south core edge.

Power grid
----------

The grid has M1 rails along the standard cell rows, M5 and M6 straps over cells
and macros, M7 straps, and an M8 and M9 mesh. The M5 straps pick up the macros'
M4 supply pins. The M9 straps are the block's supply pins. The mesh pitch is
set from the static drop budget under `Sizes and margins`_, and checked on each
routed database.

Layers
------

=========  =============================================================
layer      use
=========  =============================================================
M1         cell pins, supply rails, local signals
M2 to M4   signals, blocked inside the macros
M5 to M7   signals over the macros, straps, clock trees (M5 settings)
M8, M9     supply mesh only
=========  =============================================================


Clocking
========

``clk`` enters at the south end of channel 4, near the middle of the south
edge, and runs up that channel to the centre of the band. From there the tree
reaches about a hundred stage clock gates in the band and the 14 macro clock
gates in the channels. The clock gates are ``ICGx1_ASAP7_75t_R`` behind the
``clock_gate`` wrapper, with ``SE`` on ``scan_en``. Clock trees use the M5 wire
settings.

The port registers sit against their edges. An output register's clock
insertion delay counts against its port budget, so we keep the branches to the
west and east registers short.

``ring_clk`` enters beside ``clk`` and runs north to the ring node and the ring
side of the two crossings. Its tree is small, and its 5 ns port budgets leave
ample room.


Scan and test
=============

Full scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``). The ring
domain has its own chain, and no chain mixes clocks. Scan flops are swapped in
and stitched by location by our own script, because the flow's
``scan_replace`` fails on ASAP7. Every stage, every macro, the trainer and the
counters sit behind clock gates. Macro writes are blocked while ``test_mode``
is high.


Targets
=======

All targets below are the specification's. Revision B meets the same targets.

=================================  ============================================================
target                             value
=================================  ============================================================
core clock                         1.0 GHz, ring clock 100 MHz
setup                              SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty
hold                               SS and FF, 8 ps uncertainty
throughput                         32 bytes per cycle
latency                            at most 16 cycles, equal for every beat
SLVT share                         at most 28% of cells (LVT unrestricted)
utilization                        50% in revision A, 55% in revision B
static IR drop                     3% per rail, with the macro powers of the memory table
routing                            signals on M1 to M7, power on M8 and M9
=================================  ============================================================

LVT is the base Vt. Hold buffers use RVT, and SLVT is kept for the paths that
need it. Utilization counts standard cells and taps (no fill or decap) plus
macros over the core area.


Revision B
==========

The CXL controller to the north grows in the next stepping. Revision B gives it
a full-width strip along the north edge by lowering our north edge until the
same cell and macro area fills 55% of the core. The logic is frozen. Revision B
starts from revision A's synthesized netlist and must prove equivalent to it,
while placement, clock tree, buffering, sizing and scan order are redone.

West, east and south pins keep their exact positions and layers. Ring pins keep
their x positions on the new north edge. A pin comparison against revision A on
the three kept edges, and by x on the north edge, must find no difference.

=======================  ===========================  ===========================
                         revision A                   revision B
=======================  ===========================  ===========================
die (um)                 308.34 x 156.33              308.34 x 146.88
core (um)                304.02 x 152.01, 563 rows    304.02 x 142.56, 528 rows
die area (um2)           48,203                       45,289
planned utilization      50%                          55% (within one point)
controller strip         none                         9.45 um across the north
macro row                on the south core edge       the same, in the same places
band above the row       about 67 um                  about 57 um
clock entry              ``clk`` at x = 183.516 on    the same pins
                         the south edge, with
                         ``ring_clk`` beside it
clock trees              built on A's placement       built again on B's placement,
                                                      the same structure
port registers           within 50 ps of their        the same limit and the same
                         clock's mean latency         port budgets
=======================  ===========================  ===========================

The outline is derived under `Core size`_. Both revisions have the same macro
row, channels, pins on the west, east and south edges, power grid pattern and
layer use, since all of them are placed from the south and west core edges.
The north ring pins keep their x and move down with the north edge. The clock
enters at the same pin and the trees are built again on revision B's
placement, with the same structure as revision A's (`Clocking`_).

Clocking margins. The band above the macro row is about 10 um shorter, so the
tree's branches from the centre of the band to its north registers are
shorter, and its gates and leaves sit closer together. The port budgets are
the same in both revisions and count from each clock's mean latency at its
registers, so a difference in insertion delay between the revisions does not
move the budgets; what each revision must hold is its own port registers within
50 ps of its own mean. The stage budget (`Stage budget`_) is the same. At 55%
utilization revision B leaves 45% of its core free for the tree's buffers and
the hold and repair buffers, against about 48% in revision A, so the hold
buffers of the macro inputs (`Core size`_) take a larger share of the free
area near the macro row.


Sizes and margins
=================

Core size
---------

The macros take 8 x 16.72 x 84 + 4 x 16.72 x 42 + 2 x 8.36 x 42 = 14,747 um2.
We plan about 50,000 cells. The macros have about 1,480 input pins (138 on each
dictionary bank, 74 on each bucket bank, 42 on each sketch bank), and a 50 ps
hold at every corner needs about five RVT buffers on each, so we expect roughly
7,400 hold buffers. Together with 15% growth through layout the cells take
about 8,300 um2. Trial synthesis has since come close to the planned cell count
(see `Hash positions`_), but the hold part of the figure still rests on the
typical-only macro model.

Cells and macros then take about 23,050 um2. Filling 50% of the core needs about
46,100 um2, and with the width twice the height that is about 304 x 152 um.

The count measured in revision A's signed-off run (a17; ``make cell-count`` on
its final database) corrects the planned size: 45,790 logic cells, 15,318 hold
buffers, 4,952 repair and 728 port buffers, 2,435 clock-tree cells and 6,736
taps, 75,973 placed instances besides fillers, and the 14 macros. The logic is
as planned; the hold buffers are twice the estimate, and the taps were not in
it. The planned size is therefore about 46,000 logic cells and 76,000 placed
instances, of which about 15,000 are hold buffers. The standard cells take
8,934 um2, 8% more than the 8,300 um2 estimated above. The RTL with the
register ring's mends (run a19, signed off) counts 44,952 logic cells, 14,980
hold buffers, 4,755 repair and 727 port buffers, 2,450 clock-tree cells and
6,736 taps, 74,614 placed instances besides fillers, within 3% of that size,
and its standard cells take 8,789 um2.

Revision B's outline is derived from revision A's routed figures rather than
from this estimate. In revision A's signed-off run (a17) standard cells take
8,934 um2, taps 196 um2 and macros 14,747 um2, 23,878 um2 in all, 51.67% of
the 304.02 x 152.01 um core. Revision B keeps the width and the south edge and
lowers the north edge by whole 0.27 um rows until that area, with the taps
scaled to the number of rows, fills 55% of the core. At 529 rows it fills
54.99%, and at 528 rows (142.56 um) 55.07%, so the core is 304.02 x 142.56 um
and the die, with the same 2.16 um margin, 308.34 x 146.88 um
(``flow/scripts/core_size.py``). The west and east pins lie below 129 um, so they
fit under revision B's north edge.

Stage budget
------------

At 1.0 GHz a stage has 1000 ps. The setup uncertainty takes 30 ps. We allow
about 15 ps of skew, which includes the 5% derate on the unshared clock
branches, leaving 955 ps. The 5% late derate on the data path brings this to
about 910 ps, and flop clock-to-output and setup at SS take about 60 ps. That
leaves about 850 ps of logic and wire a stage, roughly 20 to 25 gate levels at
SS.

The ports have less. ``out_tready`` arrives 450 ps into the cycle, which
leaves about 520 ps to reach the stall registers, and ``in_tready`` must leave
its register and reach the west edge within about 570 ps.

Macro timing (estimates)
------------------------

The macro read takes 218 ps in the typical-only model, or 240 ps with the 10%
derate. Cycles 3 and 5 start with that read and end at a register beside the
macro pins, so they have room to spare. Cycles 2 and 4 end in the macro's 50 ps
setup, which leaves about 800 ps for arbitration and the wire to the macro
pins. Cycle 4 carries the longest wire, the 190 um address fan, and cycle 6 the
return crossbar. Each stage crosses at most one long wire. Every macro input
also needs 50 ps of hold at every corner, which the arbitration logic mostly
provides before hold buffers are added.

Latency
-------

The pipeline takes 12 cycles, and the specification allows 16. That leaves 4
stages for timing fixes. Any stage we add goes into every beat's path, so the
latency stays equal for all beats.

Static IR drop
--------------

The specification's macro powers give 8 x 5 + 4 x 3 + 2 x 2 = 56 mW at full
rate. We carry about 40 mW for the logic and clock tree, an estimate until the
power run on the sustained workload replaces it. At 0.7 V, the typical corner
at which the drop is judged, the total of about 96 mW draws about 137 mA, of
which about 80 mA goes into the macro row. The limit is 3% of the supply, 21 mV
on each of VDD and VSS. We share it out as about 8 mV for the M8 and M9 mesh
and its vias, 8 mV for the M5 to M7 straps, and 5 mV for the M1 rails and the
via stacks down to the cells and macro pins. The block is flat, so no other
level of this block takes a share.

Hash positions
--------------

``HASH_POSITIONS`` moves the size more than anything else. The specification
plans 4 and accepts 2 to 4. Each position costs a hasher, a bucket request, a
tag select, a dictionary request, a 128-bit leg of the return crossbar and a
16-byte comparator. Throughput is the same at any value, but fewer positions
find fewer matches.

Synthesis of the full RTL, with the 14 macros counted as cells, gives 53,688
cells at 4 positions, 49,727 at 3 and 47,640 at 2. Placement changes the count
by about 1%, so three positions come nearest the planned cell count (see
`Core size`_), and ``HASH_POSITIONS`` is set to 3. What the block gives up is
the continuation across beats (see `Hashing and matching`_). "Example: zero
pages" in *Nantucket-CMP interface* shows a zero beat at both settings, and the
run record "Cell count and HASH_POSITIONS" gives the runs behind these figures.
