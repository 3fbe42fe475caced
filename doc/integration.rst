==========================
Nantucket-CMP integration
==========================

Nantucket-CMP sits between the page mover to the west and the page packer to
the east, with the CXL controller's register ring along its north edge and the
clock, reset and test signals coming in from the south. The expander places two
of them side by side. These notes cover what the chip around the block must
provide and what it can rely on. Port-level behaviour is in *Nantucket-CMP
interface*, and the floorplan and clocking are in *Nantucket-CMP
specification*.


Clocks
======

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz. The two need no phase or
frequency relation, because every path between them goes through a
synchronizer. In scan shift (``scan_en`` = 1, ``test_mode`` = 1) both clocks run
at 100 MHz. Both clock pins sit at the south end of channel 4, near the middle
of the south edge, and the block builds its own trees from there.


Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and may be asserted
and released in any order and at any time. Each must stay low for at least its
minimum length given under "Resets" in *Nantucket-CMP interface*. The block
forces ``in_tready``, ``out_tvalid`` and ``ring_out_valid`` low as soon as the
matching reset is asserted, and accepts nothing while the logic behind a port
is in reset.

After a core reset ``in_tready`` stays low while the memories are cleared.
The clear takes at least 256 cycles, and longer if ``out_tready`` is low, since
it advances only while the pipeline moves. The page mover simply waits for
``in_tready``. Beats in flight at a core reset are lost, so a page that was
partly sent, or partly delivered to the packer, ends without ``tlast``. The block sends no marker for
this, so the page mover, the packer and the decoder must learn of a core reset
from the chip's reset controller and drop the partial page and any partial
record.

With ``test_mode`` = 1 the resets bypass the block's reset synchronizers, so the
tester controls them directly.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 10 20 34 18 18

   * - edge
     - neighbour
     - ports
     - budget (``func``)
     - driver and load
   * - west
     - page mover, abutting
     - ``in_*``
     - 400 ps in and out
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - east
     - page packer, across a channel
     - ``out_*``
     - 450 ps in and out
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - north
     - CXL controller register ring
     - ``ring_*``
     - 5 ns in and out
     - ``BUFx4_ASAP7_75t_R``, 6 fF
   * - south
     - clocks, resets, scan and test
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - scan ports 40% of their clock
     - ``BUFx4_ASAP7_75t_R``, 4 fF

In scan shift every port is budgeted at 40% of the 10 ns period. Signal pins
use M4 and M6 on the west and east edges and M5 on the north and south edges.
The west and east pins all lie below 129 um, which is 85% of revision A's core
height.

The supply pins are the M9 straps of the block's grid. The block's 3% static
drop budget is counted from those pins, so the drop in the chip's own grid down
to them comes on top of it.


Streams
=======

Both streams are AXI4-Stream. With ``out_tready`` high, each input beat leaves
the block exactly 12 cycles after it was accepted, and the latency is the same
for every beat. The packer can therefore keep its page descriptors in a 12-stage
delay line matched to the block.

The east stream also carries record-only beats (``out_tuser[55]`` = 0) in
cycles where the input had a gap. They have no input beat behind them and
``out_tlast`` is 0, so the packer's descriptor line must skip them. Record
bytes can also fill the end of page beats, from the index in
``out_tuser[37:32]`` up to the last byte of ``out_tkeep``. The packer passes
record bytes on to the decoder as one ordered byte stream, separate from page
content.


What the decoder can rely on
============================

* A page beat with epoch valid (``out_tuser[54]``) clear holds only literals.
  With it set, its tokens refer to the epoch in ``out_tuser[53:38]``, and all
  beats of one page carry the same epoch.
* The record of an epoch arrives complete before the first page beat that
  carries its number. Records never overlap, and each is 4 + 16 x ``wp`` bytes,
  header first.
* Every token names a line below its epoch's ``wp``, and every epoch that
  becomes active has at least line 0.
* A token copies ``length`` bytes from its line, starting at line byte 0 or 8
  as its offset bit says. The block is delivered with ``HASH_POSITIONS`` set
  to 3 (see "Hash positions" in *Nantucket-CMP specification*), so no match
  crosses a beat and every token has offset 0. A decoder that also handles
  offset 1 works at every accepted setting.
* After a core reset no epoch is valid until the next swap, and a record cut
  short by the reset is incomplete and must be dropped.

Epoch numbers are unique only as long as firmware keeps them so. The decoder
keeps a record for as long as stored pages use its epoch.


What the ring master must do
============================

* Address this node with the hop count of its position on the ring, and use
  the frame format and register map under "Register ring" in *Nantucket-CMP
  interface*.
* Send no frame during a ring reset or for 3 ``ring_clk`` cycles after it.
  Frames sent then are lost, because the ring has no ready signal.
* Repeat any write answered with busy = 1. Such a write had no effect.
* After a ring reset, rewrite every configuration register. The ring-side
  copies return to their reset values, while the core keeps the values it was
  last given.
* After a core reset, rewrite every configuration register that differs from
  its reset value, and write ``EPOCH_BASE`` to the number after the last epoch
  used. The core's configuration returns to its reset values, while the
  ring-side copies still show the old ones, and no swap starts until the base
  is written.
* Keep ``EPOCH_LIMIT`` at the oldest epoch number still used by stored pages,
  so that numbering can never wrap onto a live epoch.
* Expect a swap to take its epoch number when it starts. A base written while
  a swap is in progress numbers the next swap, and ``NEXT_EPOCH`` already
  counts past a swap whose record is still pending.
* To read counters, write the snapshot bit of ``COMMAND``, wait until
  ``STATUS[1]`` (crossing busy) reads 0, then read 0x10 to 0x1B. These reads
  return 0 with busy = 1 while the core is in reset.
* Set ``CONTROL.record_hold`` when the input may run at full rate with pages
  that do not compress. A record then completes at the next page boundary, at
  the cost of a pause in the input while it drains. Clearing it releases the
  input at once. The first record after a core reset always needs input gaps
  or this bit, because until the first swap every page beat is all literals.


Revision B
==========

Revision B has the same logic in a die of 308.34 x 146.88 um (core 304.02 x
142.56 um), against 308.34 x 156.33 um (core 304.02 x 152.01 um) for revision
A, which leaves a full-width strip 9.45 um deep along the north edge for the
larger CXL controller. The delivered LEF views give the final
outlines. The west, east and south pins keep their exact positions
and layers. The ring pins keep their x positions and layer and move down with
the north edge. The supply pins remain M9 straps across the block. Each
revision is delivered with its GDS, netlist, LEF abstract, Liberty timing
model, SPEF, SDC and pin file, and a pin comparison of the two revisions'
pin files (``scripts/compare_pins.py``) fails on any difference on the west,
east and south edges and on any ring pin off its x or off the north edge.
