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
Its route (first session, the changed nets and those of the cells that abut
them) waited for b09's detailed route through the lock, then took 42 min
(05:45 to 06:26; the third round's route of every signal net took 87 min),
and left 0 violations (516 after the router's first iteration); the
flow's report after it, on the constraints written by the stage: setup +34.03
ps (slow), hold +12.17 ps (slow) and +10.07 ps (fast). Final report, GDS and
views followed (final report: setup +34.03, hold +10.07).

The SLVT stage's copy of an unchanged database kept the date of its source
(Tcl's ``file copy``), so its output was older than its stamp and a later
``make`` in the clone (for ``make pictures``) began the stage again; it was
stopped at once, but it had removed the stage's output (``6_0_eco_vt``), which
the final database does not need. The pictures were then drawn by the same
script outside make. Commit b0d4f73 dates such copies now.

Revision B's make was stopped once its detailed route and fill were written,
before its first ECO round, and carried on at 82cdc1b the same way (``-o`` on
the stamps of both levels' stages through the detailed route), so that its
rounds source the constraints afresh; its routes take turns with a18's through
the lock file. The commands, in the clone at 82cdc1b (``$S`` for
``build/nantucket/stamps``, ``$SB`` for ``build/nantucket_b/stamps``)::

    make LEVEL=a gds views NUM_CORES=12 ROUTE_LOCK=<lock> -o $S/synth -o $S/floorplan \
      -o $S/global-place -o $S/place -o $S/cts -o $S/global-route -o $S/route -o $S/eco
    make LEVEL=b gds views NUM_CORES=12 ROUTE_LOCK=<lock> <the same -o for $S> \
      -o $SB/synth -o $SB/floorplan -o $SB/global-place -o $SB/place -o $SB/cts \
      -o $SB/global-route -o $SB/route

Sign-off
--------

``signoff run signoff/nantucket.toml -D build=<a18's build> -j 3 --record
--out <folder>`` from the working checkout, begun at 82cdc1b (b0d4f73, which
changes only ECO scripts, was committed while it ran), pinned to cores 0 to 2
beside b09's first ECO round: SIGNOFF FAIL, 27 passed, failed: clocks (15
of its 16 items passed); drc, mutants (survivor 29, as before) and the lock
passed. Console output in
``a18_signoff.txt``, the worst paths in ``a18_worst_paths.txt``; its figures
are revision A's rows of ``runs/signoff.csv``. From its reports:

* setup at SS +34.0 ps in ``func`` (``control.record.header_pending`` to
  ``control.record.queue[210]``), +140.7 ps at TT, +192.1 ps at FF;
  output setup +80.9 ps at SS; ``shift`` +5.24 ns;
* hold +12.2 ps at SS, +13.6 ps at TT and +9.7 ps at FF (``scan_in[5]`` to
  ``dictionary.bank_line[769]``'s scan input, one of the two paths that had
  failed before the hold stage), the same in both modes;
* IR drop 1.44% on VDD and 1.12% on VSS (the ir item's logs);
* size: 44,897 cells;
* clocks failed on one item: port skew of ``clk`` at SS in ``func``, 54.8 ps
  against 50, ``control.dict_trainer_wdata[11]`` at 617.7 ps against the mean
  562.9 ps, 3 of 624 port registers over (TT, FF and ``ring_clk`` passed).

The late port register ends scan chain 8, so ``scan_out[8]``, which has a
budget in the functional mode, makes it a port register. Its clock passes the
clock gate of the trainer's queue head (``control.trainer.queue.head_gate``),
whose branch carries seven balancing BUFx2 (``clock_balance_175`` to ``181``,
about 148 ps at SS) ahead of the gate, and then the gate's own tree. The
third ECO round reported it before its clock edits (``clock clk: 624 port
registers, mean latency 562.9 ps at slow, worst +53.3 ps``) and left it, since
the ECO's port balance delays only port registers that come early. a17 (27.1
ps) and b08 (40.7 ps) had no such late register. Not mended in this run.

Own checks
----------

``make LEVEL=a own-checks -k BUILD=<a18's build>`` from the working checkout
at b0d4f73: all six passed. Four-state simulation of the RTL and of the routed
netlist (657 cycles each, no unknown control output); scan flush through 16
chains of 483 to 570 flops, 9,031 flops, none failed and none off the chains;
utilization 51.35% (standard cells 8,787.85 um2, taps 196.42, macros
14,747.04 of the 46,214.08 um2 core); SLVT 6,176 of 67,857 cells, 9.10%;
clock tree: ``clk`` 2,342 tree buffers, 8,564 sinks, insertion 466.9 to 691.5
ps at SS and 268.2 to 415.7 ps at FF; ``ring_clk`` 105 buffers, 487 sinks,
251.4 to 301.4 ps and 155.5 to 183.9 ps (placement parasitics).

``make cell-count`` on the final database: 44,952 logic cells, 727 port
buffers, 4,751 repair buffers, 2,446 clock-tree cells, 14,981 hold buffers,
6,736 taps and 14 macros, 74,607 instances besides 116,397 fillers.

The pin file of a18's views and the pin file written from b09's floorplan
database pass ``scripts/compare_pins.py`` (259 west, 347 east, 38 south, 98
north and 2 supply pins; B's north edge at y 146.88).

Bench on the netlist
--------------------

Sign-off's gatesim, in the sign-off above, ran the bench's twelve runs, the
two new tests among them, on a18's synthesized and final netlists: 24 of 24
items passed.

State
-----

Revision A of the mended RTL is not signed off by this run: sign-off failed on
the port skew above, and every other item and every own check passed. When this record was
last written, b09 had ended its first ECO round at 82cdc1b and begun its
second. The first round, on the constraints sourced afresh: before it, setup
-62.49 ps at the slow corner, hold -33.03 ps slow and -21.88 ps fast; repair
05:55 (1,470 cells added, 67 resized, 5,602 nets changed, clock edits on 264
clock nets); route of every signal net once a18's hold route had left the
lock, written 07:52 (27,270 violations after iteration 0, 0 at the end); after
it, setup +6.08 ps (slow), hold +10.09 ps (slow) and -6.48 ps (fast). Three
more rounds,
the SLVT and hold stages, final, GDS, views, sign-off and own checks to come,
about six hours on this machine. The layout picture of a18's final database
is ``a18_routed.png``.
