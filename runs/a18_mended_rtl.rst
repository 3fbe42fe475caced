Run a18: revision A of the mended RTL, from a clean clone (with b09, revision B to its global route)
====================================================================================================

Commit 95cac0f mends two faults at the register ring. A snapshot took the
counters one core cycle behind the epoch state that they count, because each
counter adds its registered step one edge after the event while ``wp``, the
epoch number and epoch valid change on the event's own edge. The counters'
outputs now add the pending step (the counter's own next value). The ring side
learned of a core reset through a plain two-flop synchronizer of the core's
synchronized reset, so for up to two ``ring_clk`` edges a ring write was
answered as accepted and then cancelled, and a counter read returned the old
copies with busy = 0. ``rst_n`` now also enters a reset synchronizer on
``ring_clk`` (``core_reset_ring``), which asserts at once. The bench's
``snapshot_phase`` and ``reset_core_ring`` tests (2d0ca99) fail on the RTL
before the mends and pass on it.

The RTL change reaches both levels, so both are laid out again. Here revision
A runs alone first: ``make LEVEL=a gds views NUM_CORES=12`` in a fresh clone of
95cac0f with an empty build folder under ``/var/cache``, pinned to cores 0 to
11 (``taskset``), started at 20:51 UTC on 2026-12-26. Revision A alone at 12
threads takes about five hours (a17), where both levels with their routes
taking turns take about nine. The flow is the current one: the register clock
pin slew rule of the ECO, three ECO rounds and the SLVT swap stage after the
last, none of which a17 had. Beside it, revision B's stages up to its global
route (run b09: ``make LEVEL=b global-route NUM_CORES=3`` in the same clone,
cores 12 to 14, nice 10) took a18's synthesized netlist.

Stages
------

Times from the stage databases (UTC); slack in ps from the flow's own reports
on the flow's constraints, setup at the slow corner and hold at the fast
corner.

.. list-table::
   :header-rows: 1

   * - stage
     - revision A (a18)
     - revision B (b09)
   * - synthesis (A's, once)
     - 20:52; 49,627 cells (a17: 50,533)
     - B takes A's netlist
   * - floorplan, placement
     - 21:09; design area 22,172 um2, 48%
     -
   * - clock trees and their hold repair
     - 21:25; 3 setup buffers, 5,283 endpoints with hold misses, 11,251 hold
       buffers (a17: 9,954)
     - 9,568 hold buffers
   * - global route and its repair
     - 22:14; 0 overflow after 12 extra iterations, 774,839 um; 23 setup
       buffers, 656 resized, 300 hold buffers (RSZ-0064, 2,188 s); setup
       -54.44 (TNS -6,629.4), hold -5.81 (a17: -126.70, TNS -69,989.1)
     - 22:58; 0 overflow, 768,992 um; 184 hold buffers (2,775 s); setup
       -121.78 (TNS -18,337.6), hold +5.89 (b01: -76.04)
   * - detailed route and fill
     - 23:13 (55 min, 30.1 GB); 26,016 violations after iteration 0, 4,422
       after 1, 99 after 3, 0 at the end
     - waits for A's routes
   * - routed ECO, first round
     - repair ended 23:22; before, setup -56.78 (slow), hold -13.54 (slow) and
       -5.43 (fast) (a17: -172.31, -41.24, -84.83); slew repair 146 buffers
       on 85 nets; clock edits 1 repeater, 70 delay buffers ahead of 32
       leaves for the port balance and 144 ahead of 63 leaves for setup; 64
       hold buffers; 765 cells added, 148 resized, 4,576 nets changed.
       Route of every signal net (58,265), 00:52 (80 min): 26,822
       violations after iteration 0, 3,216 after 1, 2,078 after 2, 0 at the
       end. After: setup +15.97 (slow), hold +9.31 (slow) and +2.98 (fast)
     - waits
   * - routed ECO, second round
     - repair 00:55: clock edits 2 delay buffers ahead of 2 leaves for the
       port balance and 18 ahead of 18 leaves for setup; 74 hold buffers;
       109 cells added, 7 resized, 469 nets changed. Route of every signal
       net (65,759), 02:19 (84 min): 26,707 violations after iteration 0,
       3,183 after 1, 2,189 after 2, 0 at the end. After: setup +9.09
       (slow), hold +11.37 (slow) and +9.34 (fast)
     - waits
   * - routed ECO, third round (95cac0f)
     - repair 03:02, after a restart from the second round's result in the
       next session (the session's stop had ended the first try): clock
       edits 12 delay buffers ahead of 12 leaves for setup; 13 hold buffers;
       26 cells added, 2 resized, 100 nets changed. Route of every signal
       net, 04:35 (87 min): 26,918 violations after iteration 0, 3,191
       after 1, 2,099 after 2, 94 after 3, 0 at the end. After, on the SDC
       written after the tree stage: setup -15.13 (slow), hold +11.46
       (slow) and +8.30 (fast)
     - detailed route (cores 3 to 14, after a18's third route): 05:43 (61
       min, 29.1 GB); 26,154 violations after iteration 0, 4,158 after 1,
       127 after 3, 0 at the end
   * - SLVT swap (95cac0f), final, GDS, views
     - 04:38: 10 cells swapped, setup -15.13 to +21.61 on the same SDC;
       final report 04:48 (setup +21.61, hold +8.30); views 05:00, their
       fresh STA session read the written SDC's slacks (35.55 and 11.46 at
       the slow corner). This database was not kept: see below
     -

First sign-off, and the constraints in the ECO
----------------------------------------------

``signoff run signoff/nantucket.toml -D build=<a18's build> -j 3 --record``
from the working checkout at 11cbf3a, on the final database above. Passed:
lock, placement, size (44,897 cells), structure, design, grid, equiv, lvs,
crossings, electrical, parasitics, corners and power. Failed: slack, on hold
at FF in both modes, -9.5 ps on ``scan_in[2]`` to
``control.sample_data[12]``'s scan input, 2 of 19,591 endpoints (the other
``scan_in[5]`` to ``dictionary.bank_line[769]``, -1.7 ps). The run was stopped
after 1,413 s, before clocks, exceptions, constrained, sdc, routing, rtl,
gatesim, mutants, drc and goals, since the database was to change and b09's
detailed route needed the memory; nothing was recorded.

The cause is in the flow, not the layout. The port budgets count from a
register near the mean clock arrival (``-reference_pin``), chosen when the
constraints are sourced. Every stage after the tree stage had read the SDC
written before it, so the flow still timed the ports against the register
chosen on the tree as it stood after the tree stage
(``control.record.slot[0].odd_line[40]``), while the ECO's clock edits and hold
cells had moved the mean. In an OpenROAD session on this final database with
both corners and the extraction loaded, the written SDC gave that path +17.1
ps of hold at the fast corner, and ``constraints/flow.sdc`` sourced again gave
-8.8 ps (reference register ``epoch_to_pack.stage[25]``); sign-off, one corner a
session, chose ``dictionary.bank_line[604]`` at FF and read -9.5 ps. Commit
82cdc1b makes the rounds, the SLVT swap and a new hold stage source the
constraints again on the routed trees after reading the extraction.

Carried on at 82cdc1b
---------------------

The clone was moved to 82cdc1b, and the build went on with ``make LEVEL=a gds
views NUM_CORES=12 ROUTE_LOCK=... -o <stamp>`` for the stamps of synthesis,
floorplan, placement, the trees, global and detailed route and the ECO rounds,
so that those stages keep their results from 95cac0f (at 82cdc1b only the
ECO's scripts and the synthesis stamp's recipe differ for them). The SLVT
stage ran again on the third round's result: on the constraints sourced
afresh it reads setup +35.55 ps (slow) and hold -8.82 ps (fast), so it swapped
nothing; the -15.13 ps after the third round had been a port path against the
old register, and the old stage's ten swaps are not in the new database. The
hold stage then found 9 endpoints short of 10 ps at the fast corner (5 nets
without a complete global route left out), added 12 BUFx2 hold cells and
changed 43 nets; 79 nets were to be routed again, 68,732 kept their wires.

Revision B's make was stopped once its detailed route and fill were written,
before its first ECO round, and carried on at 82cdc1b the same way (``-o`` on
the stamps of both levels' stages through the detailed route), so that its
rounds source the constraints afresh; its routes take turns with a18's through
the lock file.

Bench on the netlist
--------------------

Sign-off's gatesim alone (``signoff run signoff/nantucket.toml --only gatesim
-D build=...`` at ea5ba2f) ran the bench's twelve runs, the two new tests
among them, on a18's synthesized netlist: all passed. Its item for the final
netlist failed, since there was no final database yet (``files.odb: there is
no file ... 6_final.odb``).

State
-----

At 02:20, when this record was last written, a18 had begun its third ECO
round's repair; the round's route, the SLVT swap stage, the final report, GDS
and views, sign-off and the own checks were still to come, about an hour and
a half more. b09 had ended at its global route, and revision B's detailed
route and ECO rounds had not begun. The round figures above are the flow's
own; no sign-off of a18 has run, so nothing here is signed off.
