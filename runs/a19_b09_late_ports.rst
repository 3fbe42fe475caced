Runs a19 and b09: late port registers, the hold stage's clock edits, and the SLVT stage moved last
===================================================================================================

Run a18 (``a18_mended_rtl.rst``) laid out revision A of the mended RTL (95cac0f)
and failed sign-off on one item: the port skew of ``clk`` at SS, 54.8 ps
against 50, with three port registers 51 to 55 ps after the mean. The ECO's
port balance delayed early port registers only. Run b09, revision B from a18's
synthesized netlist, had ended its first ECO round when the last session
stopped. Both go on here, in the same clone under ``/var/cache`` as a18 and
with the same build folders, so that the stages built before keep their
results.

The late port registers
-----------------------

A probe on a18's final database traced each late port register's clock up its
tree. Three were over sign-off's 50 ps at SS:

* ``control.dict_trainer_wdata[11]`` (+54.8 ps) and ``[10]`` (+52.7 ps), on
  leaves split from ``clknet_4_10__leaf_control.trainer.queue.head_clk``
  (586.8 ps at its driver's output), behind the trainer queue head's clock gate
  and its seven balancing buffers;
* ``control.crossing.threshold[1]`` (+51.3 ps), on a split leaf of
  ``clknet_leaf_67_clk_regs`` (586.6 ps).

Each leaf driver one level up already arrives about 24 ps after the mean, and
the level above that about 25 ps before it (``clknet_2_2_0_...head_clk`` 537.6
ps, ``clknet_3_0_0_clk_regs`` 537.1 ps, against the mean 562.9 ps). Commit
d71ded6 gives the port balance a second half: a port register more than
``ECO_PORT_SKEW_TOLERANCE`` (20 ps) late is taken off its leaf and fed from the
nearest net up its branch, through tree buffers only (never above its clock
gate), from which that net's arrival, the register's own wire and a chain of
delay buffers at the register come within 20 ps of the mean. On a18's final
database it chose one delay buffer from the level above for each of the three,
with estimates 4.8 to 5.8 ps before the mean, and two more registers of 28.2
and 20.8 ps.

The same commit makes the hold stage also repair slew, make the clock edits
other than the useful skew (clock slew and the port balance) and repair setup
misses without margin, and makes a round after the first whose input meets
setup at every corner pass it unchanged: a18's second round had taken setup
from +16.0 to +9.1 ps, since a route of every signal net moves the worst
paths by some tens of ps, and b09 had three more rounds of about two hours
each to go.

Run a19: revision A
-------------------

a18's database through its third ECO round (built at 95cac0f), then, in the
clone at d71ded6, ``make LEVEL=a gds views NUM_CORES=12 ROUTE_LOCK=<lock>``
with ``-o`` on the stamps of synthesis, floorplan, placement, the trees, global
and detailed route and the ECO rounds (the commands are in
``a18_mended_rtl.rst``). Begun 08:49 UTC on 2026-12-27; at that commit the
SLVT stage still came before the hold stage.

* SLVT stage (a18's output of it had been lost): setup +35.55 ps at SS, hold
  -8.82 ps at FF on the constraints sourced afresh, no swap.
* Hold stage: 6 nets without a complete global route left out of the repair;
  port balance: ``clk``'s 624 port registers, mean 563.0 ps at SS, worst +54.9
  ps; five late registers fed from higher up with four delay buffers, no early
  leaf; 13 clock nets changed. 19 cells added (11 BUFx2 RVT hold cells, 4 BUFx2
  LVT delay buffers, 4 repair buffers), 526 nets changed; 858 nets routed again
  (the changed nets and those of the cells that abut them), 67,959 kept their
  wires. Route of those nets in the first session, 2,238 s, 0 violations.
  After, on the constraints that the stage wrote: setup +34.38 ps (slow), hold
  +12.44 ps (slow) and +8.31 ps (fast).
* Final report, GDS and views: 09:51.

Sign-off of a19
^^^^^^^^^^^^^^^

``signoff run signoff/nantucket.toml -D build=<a19's build> -j 3 --record
--out <folder>`` from the working checkout at d71ded6, pinned to cores 0 to 2:
**SIGNOFF PASS, 28 passed**; not applicable: frozen, antenna, rebuilt,
levels, faults, record. Console output in ``a19_signoff.txt``, the worst
setup and hold paths in ``a19_worst_paths.txt``; its figures are revision A's
rows of ``runs/signoff.csv``. From its report:

* setup at SS +34.4 ps in ``func`` (``control.record.header_pending`` to
  ``control.record.queue[87]``), +157.1 ps at TT, +195.2 ps at FF; output
  setup +80.5 ps at SS;
* hold +12.4 ps at SS, +13.1 ps at TT, +7.8 ps at FF (``scan_in[2]`` to
  ``control.sample_data[12]``'s scan input);
* port skew of ``clk`` 19.3 ps at SS, 20.0 ps at TT and 20.9 ps at FF against
  50, 0 of 624 port registers over (``ring_clk`` 10.7 ps against 500);
* IR drop 1.44% on VDD and 1.12% on VSS; size 44,897 cells; drc, lvs, equiv,
  gatesim (24 of 24), mutants (survivor 29, as before) and coverage passed.

Own checks and cell count of a19
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make LEVEL=a own-checks -k BUILD=<a19's build>`` from the working checkout at
b89ffdb: all six passed. Four-state simulation of the RTL and of the routed
netlist (657 cycles each, no unknown control output); scan flush through 16
chains of 483 to 570 flops, 9,031 flops, none failed and none off the chains;
utilization 51.35%; SLVT 6,176 cells, 9.10%; clock tree ``clk`` insertion
466.9 to 691.5 ps at SS and 268.2 to 416.6 ps at FF (placement parasitics).

``make cell-count`` on the final database: 44,952 logic cells, 727 port
buffers, 4,755 repair buffers, 2,450 clock-tree cells, 14,980 hold buffers,
6,736 taps and 14 macros, 74,614 instances besides 116,391 fillers.

Run b09 carried on: revision B
------------------------------

In the same clone at d71ded6, ``make LEVEL=b gds views NUM_CORES=12
ROUTE_LOCK=<lock>`` with ``-o`` on A's eight stamps and on B's stamps of
synthesis, floorplan, placement, the trees, global and detailed route and the
ECO rounds (the first round had been written at 82cdc1b), pinned to cores 3 to
14, beside a19.

* Rounds 2 to 4: each read the first round's result at setup +1.07 ps (slow)
  and hold -6.48 ps (fast) on the constraints sourced afresh, and passed it
  unchanged (about 2 min each). The first round's own report after its route
  had read +6.08 ps: the route session times the ports against the register
  that the round's constraints named before its edits.
* SLVT stage (still before the hold stage at d71ded6): 2 swaps, +1.07 to +6.08
  ps.
* Hold stage: 14 nets left out of the repair; port balance: mean 577.1 ps at
  SS, worst +70.1 ps (``dictionary.bank_line[754]``); nine leaves 21 to 24 ps
  early got one delay buffer each, and two late registers (+58.7 and +70.1 ps)
  were fed from higher up with three; 25 clock nets changed. 159 cells added
  (126 BUFx2 RVT among them), 1,284 nets changed, 2,164 nets routed again in
  2,473 s, 0 violations. After, on the stage's written constraints: setup
  -17.49 ps (slow), hold +9.85 ps (slow) and +7.13 ps (fast); on the
  constraints sourced afresh, -15.89 ps.
* Final, GDS, views: 10:32.

First sign-off of b09
^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/nantucket_b.toml -D build=<b09's build> -D
a_build=<a19's build> -j 6 --record --out <folder>`` from the working
checkout at d71ded6: SIGNOFF FAIL, 28 passed, failed: slack (38 of 39 items).
The one failure: setup in ``func`` at SS, -17.1 ps on ``out_tready`` to
``out_tuser[4]``, 1 of 19,596 endpoints. Equiv, frozen, clocks, electrical,
drc, lvs and the rest passed.

The hold stage had put a hold cell (``hold25115``, BUFx2 RVT, 48.1 ps at SS)
on ``out_tready`` ahead of its input buffer; the same path read +7.1 ps before
the stage (data arrival 1,463.7 ps against 1,503.2 after; the capture leaf's
new delay buffer gave back 16.7 ps). The SLVT stage, which needs no route, had
run before it. Commit b89ffdb puts the SLVT stage last: the hold stage reads
the last round's result and writes ``6_0_eco_hold``, and the SLVT stage reads
that and writes ``6_1_fill``.

Carried on at b89ffdb
^^^^^^^^^^^^^^^^^^^^^

The hold stage's result (``6_1_fill`` with its SDC and extraction, written at
d71ded6) was copied to ``6_0_eco_hold``, the clone moved to b89ffdb, and
``make LEVEL=b gds views`` ran with ``-o`` on the same stamps and B's hold
stamp (a first try at 11:02 ran at d71ded6, since the clone had not yet
fetched b89ffdb: it began writing B's views again from the same final database
and was stopped). SLVT stage: 23 swaps (AO21x1 and OA211x2 RVT to SLVT), setup -15.89 to
+5.81 ps at SS on the constraints sourced afresh, hold at FF +7.13 ps
unchanged. Then final report, GDS and views.

Sign-off of b09
^^^^^^^^^^^^^^^

``signoff run signoff/nantucket_b.toml -D build=<b09's build> -D
a_build=<a19's build> -j 12 --record --out <folder>`` from the working
checkout at b89ffdb: **SIGNOFF PASS, 29 passed**; not applicable: antenna,
rebuilt, levels, faults, record. Console output in ``b09_signoff.txt``, the
worst setup and hold paths in ``b09_worst_paths.txt``; its figures are revision
B's rows of ``runs/signoff.csv``. From its report:

* setup at SS +4.9 ps in ``func`` (``out_tready`` to ``out_tkeep[26]``),
  +120.9 ps at TT, +178.8 ps at FF; output setup +111.3 ps at SS; ``shift``
  +5.24 ns;
* hold +9.8 ps at SS, +10.5 ps at TT, +7.1 ps at FF
  (``buckets.window_line[44]`` to ``buckets.window_line[43]``'s scan input);
* port skew of ``clk`` 31.0 ps at SS (``dictionary.bank_line[754]``, the
  register that the hold stage fed from higher up, 608.2 ps against the mean
  577.2 ps), 24.4 ps at TT and 23.4 ps at FF, 0 of 624 port registers over;
  clock pin slew 33.6 ps at TT against 60;
* equiv: 396 outputs, 9,051 registers' next states, clocks, resets and 1,498
  macro inputs proved equal to a19's synthesized netlist (the one that a18
  and a19 share); frozen: ports, pins and pin order unchanged;
* IR drop 1.12% on VDD and 1.14% on VSS; die area 45,289 um2 (goal 44,900 to
  45,400); size 44,897 cells; drc, lvs, gatesim (24 of 24), mutants (29 of 30,
  20 of 20 in the control logic; survivor 29, as before) and coverage passed.

Own checks, cell count and pins of b09
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make LEVEL=b own-checks -k BUILD=<b09's build>`` from the working checkout at
b89ffdb: all six passed. Four-state simulation of the RTL and of the routed
netlist; scan flush through 16 chains of 483 to 570 flops, 9,031 flops, none
failed and none off the chains; utilization 54.43% (standard cells 8,653.92
um2, taps 188.26, macros 14,747.04 of the 43,341.09 um2 core); SLVT 7,215 of
66,015 cells, 10.93%; clock tree ``clk`` 2,277 tree buffers, 8,564 sinks,
insertion 487.7 to 682.6 ps at SS and 285.6 to 429.3 ps at FF; ``ring_clk`` 98
buffers, 487 sinks, 236.0 to 285.9 ps and 141.7 to 171.6 ps (placement
parasitics).

``make cell-count`` on the final database: 44,952 logic cells, 726 port
buffers, 4,508 repair buffers, 2,374 clock-tree cells, 13,455 hold buffers,
6,456 taps and 14 macros, 72,485 instances besides 107,902 fillers.

``scripts/compare_pins.py`` on the pin files of a19's and b09's views: PASS
(259 west, 347 east, 38 south, 98 north and 2 supply pins; B's north edge at y
146.88).

The routed pictures are ``a19_routed.png`` (with ``a19_routed_small.png``, the
README's) and ``b09_routed.png``, drawn by ``flow/scripts/save_pictures.tcl``
on each final database.

State
-----

Both revisions of the mended RTL are signed off: revision A on a19's final
database (sign-off at d71ded6) and revision B on b09's (sign-off at b89ffdb),
with B's equivalence to A's synthesized netlist, both levels' own checks and
the pin comparison passing, and the lock unchanged. Neither database comes
from one ``make`` at one commit:

* a19: through the third ECO round at 95cac0f (run a18), the SLVT stage (no
  swap) and the hold stage at d71ded6, in that order;
* b09: through the detailed route at 95cac0f, the first ECO round at 82cdc1b,
  rounds 2 to 4 (passed unchanged), an SLVT stage (2 swaps) and the hold stage
  at d71ded6, and the SLVT stage after the hold stage (23 swaps) at b89ffdb.

At b89ffdb and after, the flow runs the hold stage before the SLVT stage, so
a clean ``make`` of revision A would differ from a19 after the rounds; that
order has run on b09 only. The late port registers' move has run once on each
level; the round that passes when setup is met has run on b09's rounds 2 to 4.
Revision B's setup margin at sign-off is 4.9 ps, on a port path
(``out_tready`` to ``out_tkeep[26]``) that passes the hold cell above.
