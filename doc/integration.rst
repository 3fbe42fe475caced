=========================
Nantucket-CMP integration
=========================

Nantucket-CMP sits between the page mover to the west and the page packer to
the east, with the CXL controller's register ring along its north edge and the
clock, reset and test signals coming in from the south. The expander places two
of them side by side. The block comes in two revisions with the same logic.
Revision A goes with the current stepping of the CXL controller. Revision B
goes with the next stepping, whose controller is larger, and leaves it a strip
along the north edge. These notes cover what the chip around
the block must provide and what it can rely on, for both revisions.
Port-level behaviour is in *Nantucket-CMP interface*, and the floorplan and
clocking are in *Nantucket-CMP specification*.

Revision A's figures come from run a19, which laid out the RTL with commit
95cac0f's two mends at the register ring (run records "Run a18: revision A of
the mended RTL" and "Runs a19 and b09"), unless another run is named; its
sign-off passed (SIGNOFF PASS).
Revision B's figures come from run b09, which laid out the same RTL from
run a19's synthesized netlist (run record "Runs a19 and b09"), unless another
run is named; its sign-off passed (SIGNOFF PASS). Neither database comes from
one ``make`` at one commit; the run record lists the stages and commits.
Positions of pins and supply straps
were computed from the pin files of the two revisions, which are described
under `Hand-off views`_.


Outline
=======

Both outlines are computed by ``flow/scripts/core_size.py``. Revision A's core
is twice as wide as it is tall and was sized for 50% utilization. Revision B
keeps A's width, its west, east and south edges, and lowers the north edge by
whole rows until the standard cells, taps and macros of A's routed database
(run a17) fill 55% of the core. The derivation is under "Core size" in
*Nantucket-CMP specification*. Each die keeps a margin of 2.16 um around its
core on every side, and its lower left corner is the origin of every
coordinate in these notes.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - revision A
     - revision B
   * - die (um)
     - 308.34 x 156.33
     - 308.34 x 146.88
   * - die area (um2)
     - 48,203 (sign-off of a19)
     - 45,289 (from the outline)
   * - core (um)
     - 304.02 x 152.01, from (2.16, 2.16) to (306.18, 154.17)
     - 304.02 x 142.56, from (2.16, 2.16) to (306.18, 144.72)
   * - standard cell rows (0.27 um)
     - 563
     - 528
   * - utilization
     - 51.35% routed (a19)
     - 55.07% planned; 54.43% routed (b09)
   * - strip left to the controller
     - none
     - 308.34 x 9.45 um, the full width of the north edge

In revision B the controller gets a strip 9.45 um deep across the full width of
the die, between y = 146.88 and y = 156.33 in revision A's coordinates. The
macro row on the south core edge, the channels between the macros and the
west, east and south pins keep their coordinates, and the supply straps their
x, because all of them are placed from the south and west core edges. Only the
band of logic above the macro row is shorter, and the ring pins move down with
the north edge. The LEF abstract of each revision gives its final outline.


Pins
====

Every signal pin is a rectangle that touches its die edge, 0.24 um deep into
the die and 0.024 um wide, on a routing track of its layer (0.048 um apart).
West and east pins are on M4, and north and south pins on M5, in both
revisions. Buses are placed lowest bit first, from south to north on the west
and east edges and from west to east on the north and south edges.

The table is counted from revision A's pin file, written from run a17's final
database, and revision B's pin file, written from B's floorplan database. The
two agree on every signal pin except the y of the ring pins. Positions are the
centres of the pin shapes in um.

.. list-table::
   :header-rows: 1
   :widths: 8 38 7 7 24 16

   * - edge
     - ports
     - pins
     - layer
     - centres along the edge (um)
     - pitch (um)
   * - west
     - ``in_tvalid``, ``in_tlast``, ``in_tready``
     - 3
     - M4
     - y 4.140, 4.668, 5.148
     - as below
   * - west
     - ``in_tdata[0]`` to ``in_tdata[255]``
     - 256
     - M4
     - y 5.628 to 129.372
     - 0.480 or 0.528
   * - east
     - ``out_tvalid``, ``out_tlast``, ``out_tready``
     - 3
     - M4
     - y 4.140, 4.524, 4.860
     - as below
   * - east
     - ``out_tkeep[0]`` to ``out_tkeep[31]``
     - 32
     - M4
     - y 5.244 to 16.476
     - 0.336 or 0.384
   * - east
     - ``out_tuser[0]`` to ``out_tuser[55]``
     - 56
     - M4
     - y 16.812 to 36.732
     - 0.336 or 0.384
   * - east
     - ``out_tdata[0]`` to ``out_tdata[255]``
     - 256
     - M4
     - y 37.068 to 129.372
     - 0.336 or 0.384
   * - south
     - ``scan_in[0]`` to ``scan_in[15]``
     - 16
     - M5
     - x 10.140 to 24.540
     - 0.960
   * - south
     - ``rst_n``, ``clk``, ``ring_clk``, ``ring_rst_n``, ``scan_en``,
       ``test_mode``, in this order
     - 6
     - M5
     - x 182.556 to 187.356
     - 0.960
   * - south
     - ``scan_out[0]`` to ``scan_out[15]``
     - 16
     - M5
     - x 283.788 to 298.188
     - 0.960
   * - north
     - ``ring_in_valid``, then ``ring_in_frame[0]`` to ``ring_in_frame[47]``
     - 49
     - M5
     - x 107.628 to 153.708
     - 0.960
   * - north
     - ``ring_out_valid``, then ``ring_out_frame[0]`` to
       ``ring_out_frame[47]``
     - 49
     - M5
     - x 154.668 to 200.748
     - 0.960

In all, the west edge has 259 pins on M4, the east edge 347 on M4, the south
edge 38 on M5 and the north edge 98 on M5, 742 signal pins (330 inputs and 412
outputs). Across the edge, the pin centres lie at x = 0.12 on the west edge,
x = 308.22 on the east edge and y = 0.12 on the south edge in both revisions.

The west and east rows are spread evenly from 2 um above the south core edge
to 2 um below 85% of revision A's core height, in both revisions, and each pin
is then moved to the nearest M4 track. Neighbouring pins are therefore 10 or 11
tracks apart on the west edge (0.485 um on average) and 7 or 8 tracks apart on
the east edge (0.362 um on average). The top pins, at y = 129.372, lie well
below revision B's core top at 144.72, so both revisions have the stream pins
in the same places.

The ring pins are centred on the core's width. In revision A their centres lie
at y = 156.21 on A's north edge. In revision B the same pins keep their x,
layer and shape and lie on B's north edge, with their centres at y = 146.76.
The controller's ring wires therefore arrive at the same x in both steppings.

On the south edge the clocks, resets and test controls sit at the foot of
channel 4, the channel between the fourth and fifth dictionary banks from the
west, which runs up to the centre of the band. The scan inputs sit under the
west band of logic and the scan outputs under the east band, clear of the macro
row.


Supply
======

The supply pins are the M9 straps of the block's grid, 14 for VDD and 14 for
VSS, each 1.6 um wide and running north to south across the core. The VSS
straps are centred at x = 6.16 + 21.6 k um and the VDD straps at
x = 9.36 + 21.6 k um, for k = 0 to 13 (the last VDD strap at x = 290.16). They
are at the same x in both revisions. In revision A they are 152.028 um long
(centre y = 78.165), and in revision B 142.578 um long (centre y = 73.44). The
chip's grid connects to these straps.

The grid is built by ``flow/nantucket/pdn.tcl`` with the same pattern in both
revisions. Pitch is the repeat of one VDD and VSS pair, and spacing is the gap
between the two straps of a pair.

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - layer
     - use
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
   * - M1
     - rails along the standard cell rows
     - 0.018
     -
     - 0.54
     - 0
   * - M2
     - rails over the M1 rails
     - 0.018
     -
     - 0.54
     - 0
   * - M5
     - straps over cells and macros, which take the macros' M4 supply pins
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - straps
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - straps
     - 0.544
     - 0.544
     - 10.8
     - 2.0
   * - M8
     - mesh
     - 1.6
     - 1.6
     - 21.6
     - 4.0
   * - M9
     - mesh, and the block's supply pins
     - 1.6
     - 1.6
     - 21.6
     - 4.0

Vias connect M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9.
The V6 and V8 arrays are written with a wider cut pitch (0.078 um and
0.114 um), because the generator's default arrays failed the layout checks.
Each macro connects through its M4 supply pins to the M5 straps, with a 1.0 um
halo.

The specification's limit is 3% static drop on each rail. Sign-off of run a19
found 1.44% (VDD) and 1.12% (VSS) in revision A, with ideal supplies on the 14 M9 pin shapes of each
net. Sign-off of run b09 found 1.12% (VDD) and 1.14% (VSS) in revision B. The
drop in the chip's own grid down to the M9 straps adds to the block's drop, so
the 3% is divided between the chip's grid and the block.


Clocks
======

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz. The two need no phase or
frequency relation, because every path between them goes through a
synchronizer. In scan shift (``scan_en`` = 1, ``test_mode`` = 1) both clocks
run at 100 MHz. Both clock pins sit near the middle of the south edge, ``clk``
at x = 183.516 and ``ring_clk`` at x = 184.476, and the block builds its own
trees from there.


Port budgets
============

The functional constraints (``constraints/func.sdc``) give each port group an
input or output delay against its clock. They are the same in both revisions.
Every input, the clocks included, is timed with a ``BUFx4_ASAP7_75t_R``
driving it, and every output with the load in the table.

.. list-table::
   :header-rows: 1
   :widths: 10 36 10 16 16 12

   * - edge
     - ports
     - clock
     - input delay, max / min (ps)
     - output delay, max / min (ps)
     - load (fF)
   * - west
     - ``in_tdata``, ``in_tvalid``, ``in_tlast``
     - ``clk``
     - 400 / 0
     -
     -
   * - west
     - ``in_tready``
     - ``clk``
     -
     - 400 / 0
     - 4
   * - east
     - ``out_tready``
     - ``clk``
     - 450 / 0
     -
     -
   * - east
     - ``out_tdata``, ``out_tkeep``, ``out_tuser``, ``out_tvalid``,
       ``out_tlast``
     - ``clk``
     -
     - 450 / 0
     - 10
   * - north
     - ``ring_in_valid``, ``ring_in_frame``
     - ``ring_clk``
     - 5000 / 0
     -
     -
   * - north
     - ``ring_out_valid``, ``ring_out_frame``
     - ``ring_clk``
     -
     - 5000 / 0
     - 6
   * - south
     - ``scan_in[14:0]``, ``scan_out[14:0]`` (chains 0 to 14)
     - ``clk``
     - 400 / 0
     - 400 / 0
     - 4
   * - south
     - ``scan_in[15]``, ``scan_out[15]`` (chain 15)
     - ``ring_clk``
     - 4000 / 0
     - 4000 / 0
     - 4

A budget counts from the clock edge as it arrives at the block's registers,
at the mean latency of the clock's registers, not from the clock pin. An
input delay of 400 ps on ``in_tdata`` means that the page mover's register
and wire may take up to 400 ps after that edge to bring the data to our pin,
and the block uses the rest of the cycle. An output delay of 450 ps on
``out_tdata`` means that the data leaves our pin at least 450 ps before the
next edge, which the packer may spend on the channel and its own setup. A
minimum of 0 means that an input may change from the edge on, and that an
output holds until the edge, with no hold time left over for the neighbour.
The budgets therefore hold only if the neighbours' registers are clocked at
the same time as the block's port registers. Any difference between the two
comes out of the budget. In scan shift every port has 4000 ps in and out
(40% of the 10 ns period) with a minimum of 0.

``rst_n`` and ``ring_rst_n`` are not budgeted against a clock. Each is bounded
from its pin by a maximum delay, 1000 ps for ``rst_n`` and 10000 ps for
``ring_rst_n``, without clock latency and without a hold check, since each
enters through a synchronizer. ``scan_en`` and ``test_mode`` are held at 0 in
the functional mode.

Clock at the port registers
---------------------------

The mean latency of a clock is taken over all of its registers, each at the
midpoint of its early and late arrival. The port registers of each clock are
held close to that mean, so that the budgets above apply to every port. The
port skew is the largest distance of a port register's clock arrival from the
mean, at any corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision A
     - revision B
   * - port skew, against the limit of 50 ps
     - 20.9 ps at FF, 19.3 ps at SS, 20.0 ps at TT (sign-off of a19)
     - 31.0 ps at SS, 24.4 ps at TT, 23.4 ps at FF (sign-off of b09)
   * - mean latency of ``clk`` at SS, to which its port registers are held
     - 562.7 ps, 624 port registers (sign-off of a19)
     - 577.2 ps, 624 port registers (sign-off of b09)
   * - mean latency of ``ring_clk`` at SS, to which its port registers are held
     - 250.2 ps, 118 port registers (sign-off of a19)
     - 239.0 ps, 118 port registers (sign-off of b09)
   * - insertion delay of ``clk``, all sinks, SS and FF
     - 466.9 to 691.5 ps and 268.2 to 416.6 ps (a19)
     - 487.7 to 682.6 ps and 285.6 to 429.3 ps (b09)
   * - insertion delay of ``ring_clk``, all sinks, SS and FF
     - 251.4 to 301.4 ps and 155.5 to 183.9 ps (a19)
     - 236.0 to 285.9 ps and 141.7 to 171.6 ps (b09)

The mean latencies are those of sign-off's port skew check on the final
database. The insertion delays are from each run's own clock-tree check on its
final database, which estimates the parasitics from placement.


Streams
=======

Both streams are AXI4-Stream. With ``out_tready`` high, each input beat leaves
the block exactly 12 cycles after it was accepted, and the latency is the same
for every beat, in both revisions. The packer can therefore keep its page
descriptors in a 12-stage delay line matched to the block.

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
* With three hash positions no token byte lies above output byte 19, so
  ``out_tuser[31:20]`` are constant 0.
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


Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and may be asserted
and released in any order and at any time. Each must stay low for at least its
minimum length, given under "Resets" in *Nantucket-CMP interface*.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - reset
     - domain
     - minimum low time
     - bound from the pin in the functional mode
   * - ``rst_n``
     - ``clk``, and ``ring_clk`` for the ring side's view of the core reset
     - 40 ns (4 ``ring_clk`` periods)
     - 1000 ps maximum delay, no hold check
   * - ``ring_rst_n``
     - ``ring_clk``
     - 30 ns (3 ``ring_clk`` periods)
     - 10000 ps maximum delay, no hold check

Both lengths are counted in ``ring_clk`` periods at 100 MHz, so they assume
that ``ring_clk`` runs while the reset is held. The block forces
``in_tready``, ``out_tvalid`` and ``ring_out_valid`` low as soon as the
matching reset is asserted, and accepts nothing while the logic behind a port
is in reset.

After a core reset ``in_tready`` stays low while the memories are cleared, for
the time given under "Resets" in *Nantucket-CMP interface*, whatever
``out_tready`` does. The page mover simply waits for ``in_tready``. Beats in
flight at a core reset are lost, so a page that was partly sent, or partly
delivered to the packer, ends without ``tlast``. The block sends no marker for
this, so the page mover, the packer and the decoder must learn of a core reset
from the chip's reset controller and drop the partial page and any partial
record.

``test_mode`` is 0 in the functional mode and 1 in scan shift. With
``test_mode`` = 1 the resets bypass the block's reset synchronizers, so the
tester controls them directly, and every macro write is blocked. ``scan_en``
and ``test_mode`` are timed as constants, so they must not change while the
functional clocks run. During shift the tester holds both resets high.


Scan and test
=============

Full scan uses 16 chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``.
Chains 0 to 14 hold the ``clk`` flops, in stripes from west to east, and
chain 15 holds the ``ring_clk`` flops, so the ring domain has its own chain and
no chain mixes clocks. Each chain ends on a flop that its domain's reset
clears, so ``scan_out`` is known in the functional mode once the resets have
acted. The flops of the reset synchronizers are not on any chain.
``scan_en`` selects the scan inputs of the flops and drives the ``SE`` pin of
every clock gate, so every gate is open while shifting.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision A
     - revision B
   * - chains
     - 16
     - 16
   * - scan flops
     - 9,031 (a19)
     - 9,031 (b09)
   * - chain lengths
     - 483 to 570 flops (a19)
     - 483 to 570 flops (b09)

Run a19's scan flush shifted through every chain of the routed netlist with no
failure and found no flop off the chains. Revision B stitches its chains again
by location, since the scan order is free, so the chain contents differ
between the revisions and test patterns must be generated from each
revision's own netlist.

Shift runs both clocks at a 10 ns period (``constraints/shift.sdc``) with
``scan_en`` = 1 and ``test_mode`` = 1. Every port is then budgeted at 4000 ps
in and out against its clock, with a minimum of 0. Sign-off of run a19 found
+5.2 ns of setup slack in shift, and the same hold slack as in the functional
mode.


Hand-off views
==============

``make views`` builds the level's routed database if it is missing and writes
the hand-off views into the level's build folder, ``build/nantucket/views``
for revision A and ``build/nantucket_b/views`` for revision B (``make
LEVEL=b views``). ``make signoff`` writes both. The make fails if any of the
files below is missing or empty. Both revisions name the cell ``nantucket``
and the timing libraries ``nantucket_slow`` and ``nantucket_fast``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - content
   * - ``nantucket.gds``
     - the final routed layout, with fill
   * - ``nantucket.v``
     - the routed netlist, without physical-only cells (taps, fill and
       decaps), which are only in the GDS
   * - ``nantucket.lef``
     - the abstract, written with ``write_abstract_lef
       -bloat_occupied_layers``. Each layer that holds a shape of the block is
       covered over the whole outline, so chip-level routes go around the
       block
   * - ``nantucket_slow.lib``
     - timing model at SS
   * - ``nantucket_fast.lib``
     - timing model at FF
   * - ``nantucket_slow.spef``, ``nantucket_fast.spef``
     - the extracted parasitics of the routed block, one file for each
       corner
   * - ``nantucket.sdc``
     - the functional constraints as written from the routed block,
       stand-alone
   * - ``nantucket.pins``
     - the pin file, one line for each pin shape

Timing models
-------------

``flow/scripts/views.tcl`` writes the models in two sessions, one for each
corner, and each session reads only its own corner's Liberty files. With both
corners loaded, the fast model took the slow corner's clock-to-output, which
would hide hold misses in the chip's analysis. The slow model uses the kit's
SS libraries, the specification's setup corner (0.63 V, 100 C), and the fast
model the kit's FF libraries. Each session extracts the routed block, reads
the SPEF back, reads ``constraints/func.sdc`` without its
``set_driving_cell`` lines, propagates the clocks and writes the model with
``write_timing_model``. The input drivers are left out because
``write_timing_model`` would otherwise add the clock port's driving cell to
every arc, and because the chip's own drivers belong to the chip's analysis.

The models leave out the following:

* the typical corner, at which sign-off also checks hold (+13.1 ps at TT in
  run a19)
* the shift mode, since they are written in the functional mode with
  ``scan_en`` and ``test_mode`` at 0
* the input driving cells
* any difference in wire RC between the corners (see `Parasitics`_)

The fakeram macros have typical-only timing views, and the same views are read
in both sessions, with the 10% derate that the constraints give them. Every
figure of a path through a macro, in the models and at sign-off, is therefore
an estimate.

Parasitics
----------

The kit has one set of extraction rules, so ``nantucket_slow.spef`` and
``nantucket_fast.spef`` hold the same RC values. They are the values that
sign-off reads at every corner. An analysis at the fast corner gets no
minimum-RC view of the block's wires.

Constraints
-----------

``nantucket.sdc`` is written after the drivers have been put back
(``BUFx4_ASAP7_75t_R`` on every input), in the slow corner's session. The
functional constraints take their budgets from procedures of the sign-off
command, which the chip's tools do not have. In the written file each budget
is therefore a plain input or output delay against the clock pin of the
register nearest the clock's mean latency (``-reference_pin``), and the file
sources nothing. The make fails if it sources another file. A fresh STA
session then reads the written netlist, the slow corner's cell and macro
Liberty, the written SDC and the slow SPEF, and the make fails if that session
warns or finds worst setup and hold slacks other than those of the session
that wrote the views.

Pin files and the pin comparison
--------------------------------

``flow/scripts/write_pins.tcl`` writes a pin file from a database (``make
views`` from the final one, ``make pins`` from the final one or the one that
``PINS_ODB`` names). Its header gives the die box, and each line gives one pin
shape: name, direction, use, edge, layer, width, height and the x and y of its
centre, in um. Signal pins carry the die edge that they touch. Supply pins
are straps inside the die, with edge ``none``.

``make compare-pins`` runs ``scripts/compare_pins.py`` on the pin files of the
two levels' views. It fails on any pin of the west, east or south edges whose
direction, layer, shape, x, y or edge differs between the revisions, on any
ring pin whose direction, layer, shape or x differs or whose top is not on
B's north edge, on a pin that is in one file only, and on supply pins whose
layers differ. ``make signoff`` runs it after both sign-off runs. The same
script, run on revision A's pin file from run a17's final database and on
revision B's pin file from its floorplan, gives PASS, with 259 west, 347 east,
38 south, 98 north and 2 supply pins compared and B's north edge at
y = 146.88; so do the pin files of runs a19's and b09's views. Revision B's sign-off also holds the ports and the pins of the
west, east and south edges, with their order, against revision A's final
database.
