Clock branches behind clock gates (runs a04, a05 and a06)
=========================================================

The tree builder puts the clock pins of clock gates on a tree of its own and
balances that tree against the registers' tree with chains of delay buffers.
On the tree of run a03, read on placement parasitics at the slow corner, the
registers behind some gates were clocked up to 124 ps after the largest branch
and the SRAM clock pins from 112 ps before to 206 ps after it. That spread
gave the capture-clock error of a03's worst setup path, most of its hold repair
and its port skew.

Three changes followed. Every clock gate from synthesis is sized to ICGx4 before
the tree is built, since an ICGx1 drove the root of its branch weakly. A
post-tree step (``flow/scripts/clock_balance.tcl``) compares the mean arrival
behind each gate with the mean of the largest branch, moves a late gate up the
tree and puts delay buffers ahead of an early one, and repeats until every
branch is within 10 ps. The step first worked on placement parasitics and now
works on a global route.

Run a04: balancing on placement parasitics
------------------------------------------

``make signoff`` from a clean checkout of commit 271f80f, stopped by hand during
the hold repair of the global-route stage. Its log of that stage was lost with
the stop, so the global-route rows come from a second build of the same commit
in a working folder, whose tree stage gave the same figures.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold buffers
   * - tree, before repair
     - -252.9
     -
     - -69.3
     -
   * - tree, after repair (placement parasitics)
     - -10.3
     - -69
     - +9.6
     - 9,216
   * - global route, before repair
     - -187.6
     - -62,436
     -
     -
   * - global route, after setup repair
     - -21.2
     - -2,442 (322 endpoints)
     - -138.4, before hold repair
     -

The balancing took 141 delay buffers and 174 gate moves, and left every branch
within 10 ps at the slow corner. A timing session of our own on the tree
database, with a global route of it, showed why the global-route stage lost so
much: on the routed estimate the largest branch moved from 490 to 554 ps, while
the other branches stayed 22 to 73 ps earlier. Setup worst paths run from the
record buffer's control registers into its 64-byte queue.

Run a05: balancing on a global route
------------------------------------

``make signoff`` from a clean checkout of commit 0e86500. The tree stage routed
globally, balanced on that estimate in 10 rounds (140 delay buffers, 92 gate
moves, no branch left outside 10 ps) and then stopped: the setup repair that
followed in the same session ended with EST-0104 (inconsistent parasitics).
Commit 00a8e9c leaves setup and hold repair to the global-route stage, which
starts its own route.

Run a06: repair left to the global-route stage
-----------------------------------------------

``make signoff`` from a clean checkout of commit 00a8e9c. The tree stage
balanced as in a05 (140 delay buffers, 92 gate moves, no branch outside 10 ps
on the global route). The global-route stage then gave, from its log and its
metrics:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ps)
     - setup endpoints
     - hold WNS (ps)
     - hold TNS (ps)
     - hold endpoints
   * - before repair
     - -332.2
     - -158,895
     - 1,467
     - -366.3
     - -126,827
     -
   * - after setup repair
     - -14.0
     - -14.0
     - 1
     -
     -
     -
   * - end of stage
     - -131.9
     - -2,111
     - 184
     - -299.0
     - -30,466
     - 566

The one setup miss left after setup repair runs from ``test_mode`` into
``control.crossing.core_reset_sync.first``, a path that only the flow's own
constraints time. Hold repair took 7,611 s and stopped with RSZ-0064; the
buffers that it added cost setup the figures of the last row. The global route
had no overflow, and utilization reached 51%.

Detailed routing then stopped after 6 minutes with DRT-0255: the router found
no path to ten pins on the channel side of the two upper stacked macros,
``buckets.bucket_bank[2]`` (channel from x = 88.0 to 100.0 um) and
``control.trainer.sketch.row0`` (x = 42.5 to 54.5 um), all between y = 47 and
84 um (``a06_route_error.txt``). Those two channels also hold the macros'
clock gates, the delay buffers that the balancing put ahead of them and the
hold buffers of the macro inputs. a03 routed the same floorplan before any of
these were added. On the global-route database of a06, the part of each
channel beside the upper macro (y = 45 to 87 um, 504 um2) holds:

.. list-table::
   :header-rows: 1

   * - channel
     - hold buffers
     - tree buffers
     - balancing buffers
     - clock gates
     - other cells
     - cell area (um2)
   * - beside ``buckets.bucket_bank[2]``
     - 812
     - 125
     - 21
     - 6
     - 1,468
     - 333.1
   * - beside ``control.trainer.sketch.row0``
     - 631
     - 48
     - 11
     - 4
     - 1,132
     - 215.3

Two thirds of the channel beside bucket bank 2 is cell area, against 51% over
the core, and the hold buffers are a third of its cells.

The worst hold paths end on ``SI`` pins and are clocked through a few long
nets that the tree builder made itself. A timing session of our own on the
tree database of this commit, with a global route, showed
``clkbuf_5_21__f__44962_`` driving 67 fF over a net of 125 um (half-perimeter)
whose leaf buffers then took 257 ps at the slow corner. Two nets of the
builder's delay chains span 173 and 188 um. Buffering or widening these nets
ahead of the balancing is the next step. A first attempt to run
``repair_clock_nets`` in the tree stage after the macro clock pins were
connected again stopped with EST-0104, like the repair in a05.

Tree-builder settings on the global route
-----------------------------------------

To find settings that shorten those nets, we built the tree again from the
placed database of commit 00a8e9c in timing sessions of our own (not a flow
stage), with the same gate sizing, macro handling and global route, and no
balancing or repair. Arrivals are at the slow corner; hold endpoints count
those below -50 ps.

.. list-table::
   :header-rows: 1

   * - tree-builder options beyond the flow's
     - register arrivals, 1st to 99th percentile (ps)
     - worst hold (ps)
     - hold endpoints below -50 ps
     - tree buffers
   * - none
     - 469 to 678
     - -176.9
     - 722
     - 1,126
   * - ``-distance_between_buffers 60``
     - 448 to 671
     - -190.6
     - 493
     - 1,062
   * - ``-distance_between_buffers 40``
     - 444 to 682
     - -179.9
     - 832
     - 1,057
   * - ``-sink_clustering_max_diameter 40 -sink_clustering_size 15``
     - 453 to 644
     - -151.8
     - 822
     - 987

None of them narrows the spread much, so the settings alone are not the
answer. A session with the tree's nets limited to M6 and M7 did not finish its
global route in 20 minutes and was stopped.

EST-0104
--------

On the tree database of commit 00a8e9c, read into a new session, setup repair
ran without EST-0104, both on placement parasitics and on a global route (the
second was stopped after 418 rounds). The error therefore comes only in the
session that has just edited the clock nets in the database, and repair at
the tree can run in a step of its own after it.
