Run a11: the present flow from a clean checkout
================================================

``make gds views NUM_CORES=12`` in a fresh clone of commit 0e8922d, with an
empty build folder on a newly installed machine, then ``signoff run
signoff/nantucket.toml -j 10`` and ``make check-own`` in the same clone: the
steps of ``make signoff``, run one by one from a script so that each one's
status and time are logged. It is the first run of the present flow from RTL to
GDS in one go: the routed ECO's slew repair on the global route's estimate
(e4c3832), the clock edits and the second ECO round (a10) have not before run
on a route of their own flow's making. A dry run of ``.ci/run`` (a000f4c) ran
beside the placement and the tree, held to three other cores.

Stages
------

Times from the stages' logs; slack in ps from the flow's own metrics, setup at
the slow corner and hold at the fast corner, on the flow's constraints.

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - setup WNS
     - hold WNS
     - figures
   * - synthesis
     - 13:44 (3 min 17 s)
     -
     -
     -
   * - floorplan, scan swap, macros, pins, taps, grid
     - 13:48
     - -18,135.7 (before any repair, ideal clocks)
     - -29.7
     - 50,613 instances, 47.5% utilization
   * - placement: global, scan stitch, repair, detailed
     - 14:08
     - -41.4
     - -12.4
     - 57,687 instances, 48.2%
   * - clock trees: held macro clock pins (14), 126 moves of tree buffers to
       their loads, leaf splits, 10 balancing rounds for ``clk`` (161 delay
       buffers, 60 gates moved up), 0 for ``ring_clk``
     - 14:25 (16 min 21 s)
     - -498.7 (before repair)
     - -501.9 (before repair)
     - 59,495 instances
   * - repair after the tree (placement parasitics)
     - 14:37
     -
     -
     - 19 setup buffers (329 s), 9,954 hold buffers (312 s)
   * - global route and its repair
     - 16:01 (1 h 24 min)
     - -126.7 (TNS -69,989) at the stage's end
     - -70.0 (RSZ-0064 in hold repair), on a scan hop into the record
       buffer's slot 0
     - 0 overflow after extra iterations, 781,639 um; 80 slew nets (138
       buffers), 48 setup buffers, 72 hold buffers, 3,811 s for setup and hold
       repair; 74,611 instances, 51.4%
   * - detailed route and fill
     - 18:04 (2 h 3 min, 31.3 GB)
     - -172.3 (extracted, in the ECO's first reading)
     - -84.8 (extracted, in the ECO's first reading)
     - 0 violations after 8 passes (29,293 after the first), 687,808 um of
       wire, 769,778 vias, no antenna violation
   * - routed ECO, first round: repair on the extracted wires, the changed
       nets estimated from their global routes
     - 18:23 (repair and placement)
     - +16.2 on the estimate (RSZ-0062 against the 30 ps margin)
     - +5.2 on the estimate
     - slew: 153 nets over the bound, 280 buffers, 26 resized (36 s); clock
       edits: 3 repeaters, 65 delay buffers ahead of 24 leaves (port
       registers up to -66.7 ps early); setup: 41 buffers, 822 resized (632
       s); hold: 15 buffers; in all 563 cells added, 801 resized, 6,146 nets
       changed. No net was left out of the slew repair.
   * - routed ECO, first round: detailed route of every data net and of the
       74 edited clock nets, antenna check, fill
     - 20:40 (2 h 17 min, 31.7 GB)
     - -25.3 (extracted; TNS -323.7)
     - -10.3 at the fast corner (extracted; +0.8 at the slow corner)
     - 0 violations (30,753 after the first pass), 681,762 um of wire,
       741,833 vias, no antenna violation; the guard passed

The second ECO round started at 20:40 and was stopped at once, by its id,
since it could not end within the time left for this run: its own detailed
route would have taken another two hours or more. The first round's database
(``6_0_eco_1.odb``) then took the place of ``6_1_fill.odb`` in a copy of the
build folder, in the working checkout, where the final report and the GDS
were run by the flow's own targets (``do-6_final.sdc do-6_report elapsed``,
``do-gds``) and sign-off was run on the slack, electrical and clocks groups
only (``signoff run signoff/nantucket.toml --only slack,electrical,clocks``).
These figures therefore describe the flow less its second ECO round.

The slew repair's figures, 153 nets and 280 buffers, are those of the trial on
a09's routed database (README, open items), and the tree stage's repair
inserted 9,954 hold buffers, as in a09: the flow up to the detailed route has
not changed since a09, and these figures suggest that this run repeated a09's
route; the databases were not compared.

Final report and sign-off of the first round
--------------------------------------------

The flow's final report (flow constraints, extracted parasitics for each
corner) gave setup -25.29 ps at the slow corner (TNS -323.7 ps).

Sign-off (``a11_signoff.txt``) ended SIGNOFF FAIL on the three groups that it
ran: clocks passed (16 of 16 items, port skew and clock slew among them),
slack and electrical failed as follows.

* electrical: no pin over the slew limit at any corner (a10: 27 data pins at
  SS, 512 ps worst). The group failed only because nothing fails under a10's
  pending slew row. The ECO's slew repair on the global route's estimate is
  thus seen to work at sign-off, on one routed database.
* slack: setup at SS -25.3 ps, 37 of 19,598 endpoints (0.32 ns in all),
  ``flow.stall_q`` to ``control.record.queue[75]``; its launch clock again
  passes the three delay buffers that the port-skew edit put ahead of that
  register's leaf (``eco_clock_delay_6`` to ``_8``, ``a11_worst_paths.txt``).
  Hold at FF -10.3 ps in both modes, 6 endpoints (0.05 ns in all), the worst a
  scan hop between the record buffer's slots, ``slot[1].even_line[89]`` to
  ``slot[0].even_line[89]``: the first round's new detailed route left it,
  and the second round, not run here, is there to repair such misses.

The project's own checks (``make -k own-checks`` on the same database) all
passed: four-state simulation of the RTL and of the routed netlist (657
cycles, no unknown control output), scan flush (16 chains, none failed),
utilization 51.54%, SLVT 10.46% of 68,424 cells, and the clock-tree figures.

Pictures: ``a11_routed.png`` (the first round's routed layout) and
``a11_congestion.png`` (congestion of the global-route stage).
