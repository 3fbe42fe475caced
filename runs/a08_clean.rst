Run a08: ``make signoff`` from a clean checkout, with the routed ECO
====================================================================

``make signoff NUM_CORES=8`` in a fresh clone of commit db5401b, with an empty
build folder: synthesis, floorplan, placement, scan, clock trees, global and
detailed route, the routed ECO, the final report, GDS, the hand-off views, the
whole sign-off run and the project's own checks, in one command. A check of
CI (``.ci/run`` in another fresh clone of db5401b, with an empty HOME) ran
alongside for part of the time and passed: 5 steps passed, 0 failed.

What changed since a07
----------------------

Routed ECO
  ``flow/scripts/eco.tcl`` is a stage of its own between detailed routing and
  the final report (``make eco``). It extracts the routed wires in a session of
  its own, then repairs slew and capacitance (``repair_design``, 10% margins),
  setup and hold (5 ps margins, section "Routed ECO" of the configuration) on
  those parasitics, places only the new and changed cells, routes every signal
  net again from its guides with the full route's settings and antenna repair,
  and refills. Its result takes the place of ``6_1_fill.odb``.

Far clock groups
  ``flow/scripts/clock_split.tcl`` also gives a buffer of its own to a compact
  group of clock loads whose driver stands more than 25 um away. In a07 such
  leaf nets, left by the tree builder, gave 255 ps of clock slew at the
  typical corner. Here 10 such nets were split, and 84 nets in all with 265
  buffers (a07: 76 and 263).

``scan_en`` into the ring domain
  The flow's constraints bound ``scan_en`` and ``test_mode`` into ring
  registers by the ring cycle; the core-cycle bound had given a flow-only miss
  of -104 ps in a07, which repair chased at every stage.

Figures
-------

From the stages' logs and metrics. Slack in ps, setup at the slow corner and
hold at the fast corner, on the flow's constraints.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - added
     - time
   * - tree, after splitting and balancing (10 rounds, 0 branches outside
       10 ps)
     - -115.6
     - -98.9
     - 265 split buffers, 92 delay buffers, 177 gate moves
     - 11 min 48 s
   * - repair after the tree (placement parasitics)
     - -0.8
     - +6.2
     - 6,998 hold buffers, 9 setup buffers
     - 92 s setup, 143 s hold
   * - global route, after repair
     - +0.3 after setup repair
     - -3.9 after hold repair
     - 155 slew buffers, 34 setup buffers, 393 hold buffers
     - 2,178 s for both repairs
   * - end of the global-route stage
     - -62.8 (TNS -7,980)
     - -20.5 (TNS -26.9)
     - overflow 0, 51% utilization
     - 48 min 6 s
   * - detailed route
     - -71.3 (extracted)
     - -29.5 (extracted)
     - 0 violations, 681,860 um of wire, 758,949 vias, no antenna violation
     - 1 h 15 min, 29 GB
   * - ECO repair (extracted wires; changed nets estimated)
     - +5.1
     - +5.4
     - 232 slew buffers, 11 setup buffers, 24 hold buffers; in all 302 cells
       added, 108 resized, 3,920 nets changed
     - 33 s slew, 93 s setup, 8 s hold
   * - ECO detailed route (every signal net again from its guides)
     - -32.9 (extracted)
     - -6.9 (extracted)
     - 0 violations, 678,861 um of wire, 756,386 vias, no antenna violation
     - 1 h 7 min, 29 GB

``make signoff`` took 4 h 15 min in all. Synthesis, floorplan and placement
took 16 minutes, the tree and its repair 17, the global-route stage 48 (of
which 36 in repair: the repairs met more endpoints than in a07, 590 for setup
and 1,786 for hold), the detailed route 1 h 15 min and the ECO 1 h 10 min.

The ECO met setup and hold on its own estimate, in which the nets that it
changed are timed from their global routes. The new detailed route then lost
38 ps on the record buffer's queue paths, the same paths that lost 67 ps from
global route to detailed route in a07: their long nets (one of 241 ps slew
into ``place9586``, ``a08_worst_paths.txt``) route differently each time.
The final report (flow constraints, extracted parasitics for each corner)
gave setup -32.93 ps at the slow corner (TNS -1,085 ps; a07: -104.28 and
-57,690) and hold -6.86 ps at the fast corner on one endpoint, from
``scan_in[6]``; the ``scan_en`` group met (+34.8 ps).

Sign-off
--------

The whole sign-off run inside ``make signoff`` (signoff 1.6d, both modes,
every corner) ended SIGNOFF FAIL: 24 checks passed, among them crossings,
drc, lvs, routing, ir, power, gatesim, equiv, rtl, coverage and mutants.

* slack: setup at SS -32.9 ps (114 of 19,598 endpoints, 1.07 ns in all),
  ``control.record.header_pending`` to ``control.record.queue[32]``; output
  setup -8.1 ps, ``core_reset.second`` to ``out_tvalid``. Hold is met at every
  corner in both modes (worst +0.5 ps); the pending rows for hold had to go.
* electrical: passed apart from the pending rows for signal slew, which had
  to go: no pin is over 0.32 ns any more (a07: 121 at SS).
* clocks (open): port skew 119 ps against 50 at SS, ``data_to_resolve.q[91]``
  at 634 ps against a mean of 515, 2 of 622 port registers over at each
  corner; clock slew at TT 70.7 ps against 60 at
  ``control.record.slot[0].odd_line[109]``, 7 of 9,037 pins (a07: 255 ps, 69).
* record: cell area and setup slack had moved from a07's row.

A second whole run on the same results with ``--record``, started alongside,
wrote ``runs/signoff.csv``. A third, in the working checkout (where ``lock``
compares the locked limits) against the pending list of commit 1fc490d,
ended SIGNOFF OPEN: 27 passed, with slack (setup and output setup) and clocks
(port skew, clock slew at TT) open. The lines of all three are in
``a08_signoff.txt``.

The project's own checks, run by ``make signoff`` on the final database, all
passed: four-state simulation of the RTL and of the routed netlist (657
cycles, no unknown control output), scan flush (16 chains, 9,033 flops, none
unchained), utilization 51.41% (target 50 within 2 points), SLVT 9.28% of
67,466 cells, and the clock-tree figures (placement parasitics).

Pictures: ``a08_routed.png`` (routed layout) and ``a08_congestion.png``
(global-route congestion).
