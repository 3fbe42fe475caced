=====================
Nantucket-CMP flow
=====================

How the implementation flow (``flow/``, the ``Makefile``) takes the RTL to GDS
and views on the installed OpenROAD flow scripts, and what each of its own
stages does. Figures name the run that gave them; the run table is
``runs/index.rst``.


Stages
======

``make gds`` (revision A) and ``make LEVEL=b gds`` (revision B) run the stages
below, each saving its database under the level's build folder
(``build/nantucket``, ``build/nantucket_b``). A stage waits on a content stamp
of its scripts and of its sections of ``config.mk``, so it is rebuilt only when
the content of its inputs changes, not their dates.

1. Synthesis (Yosys with ``read_slang``), with the project's clock gates.
   Revision B takes revision A's synthesized netlist and does not synthesize
   again.
2. Floorplan: outline (``flow/scripts/core_size.py``), the macro row on the
   south core edge, taps, the supply grid, pins (``flow/nantucket/pins.tcl``),
   and the swap of every flop for its scan twin (``flow/scripts/scan_swap.tcl``).
3. Placement, with the scan chains stitched by location after global placement
   (``flow/scripts/scan_stitch.tcl``), and repair of slew, capacitance and
   setup.
4. Clock trees (``flow/scripts/cts_*.tcl``): the macros' clock pins are held off
   the tree builder and hung on the register tree afterwards; tree buffers are
   moved onto their loads, long leaf nets are split, and the branches are
   balanced (``clock_split.tcl``, ``clock_balance.tcl``); then hold repair.
5. Global route, with its own repair, and detailed route.
6. Routed ECO, in rounds (below), then the hold stage and the SLVT swap (below).
7. Final report with the parasitics of every corner, GDS, and the hand-off
   views (``make views``, one corner a session).


Routed ECO
==========

The flow ends with a routed ECO (``flow/scripts/eco.tcl``, ``make eco``) in
at most ``ECO_ROUNDS`` rounds (three in revision A, four in revision B), each
on the one before's result and its extraction, since each new detailed route moves the
worst setup paths by some tens of ps. Each round, on the extracted routed
wires:

1. repairs slew and capacitance, with the nets that it changes estimated from
   their global routes, so that it sees the detours of nets that cross the
   macro row (since run a10);
2. edits the clock tree (``flow/scripts/eco_clock.tcl``):

   * a clock net whose sinks see more than the cells' slew bound (320 ps less
     10%) gets a repeater for those sinks, above the macro row where a macro
     lies between them and the driver;
   * register clock pins over sign-off's clock pin limit (60 ps, less 10%),
     read at the slow corner, get a repeater at their centre (since 6fc6137,
     after run b01 left four pins at 130.7 ps at TT behind a leaf whose wire
     went round a macro);
   * a leaf whose port registers come more than 20 ps before their clock's
     mean latency gets delay buffers ahead of its driver, and a port register
     more than 20 ps after it is fed from higher up its branch (see `Port
     balance`_);
   * a leaf without port registers whose worst capture has less than 30 ps
     of setup slack gets delay buffers ahead of its driver (useful skew),
     enough to bring that capture to 30 ps, as far as every path that the
     leaf launches keeps 30 ps and its data inputs keep 10 ps of hold at the
     fast corner;

3. repairs setup (with 30 ps to spare) and hold (10 ps), places only the
   changed cells, and writes the patch.

The route runs in a session of its own (``flow/scripts/eco_route.tcl``) and
routes every signal net again, while the clock nets that the edits left alone
keep their routed wires. With ``ECO_REROUTE_ATTEMPTS`` above 1 it can instead
route only the nets of changed cells, the edited clock nets and the nets of the
cells that abut a changed cell, restarting with more nets unrouted when the
router stops on a pin without an access point (DRT-1231), and routing every
signal net in the last attempt or after a route that left violations. In run
a15 that saved no time and stopped on DRT-1231 after 1 h 17 min, and in b05 it
stopped on DRT-1231 after 35 min, so the flow does not use it. Each round's
database and extraction are kept, so a stopped build goes on from the last
finished round. A net whose global route misses one of its pins is left out of
the slew repair and named in the round's report. A round without violations,
slew repair or clock edits passes its database unchanged, and so does a round
after the first whose input meets setup at every corner (see `Hold stage`_).

A guard stops a round when a route of every signal net leaves more violations
than the full route did. It was seen to stop a route cut short after the
router's first iteration (51 violations, FLW-0963; ``runs/eco_guard.txt``), in
a test on a second design that is no longer in the tree, so no test exercises
the guard now.


SLVT swap
=========

After the hold stage, ``flow/scripts/eco_vt.tcl`` reads its result with its
extraction and, while an endpoint at the slow corner has less than
``ECO_VT_SETUP_MARGIN`` (5 ps) of setup slack, swaps one data cell of the worst
path at a time for its SLVT twin (not registers or clock-tree cells, and not
cells whose twin is barred), the one whose output arrives latest after the
pin before it first. The twin has the same footprint and pins, so every wire
stays and the extraction still holds; no route is needed. A swap that takes
the fast corner's worst hold below the smaller of ``ECO_VT_HOLD_FLOOR`` (3 ps)
and its value before the stage is undone, and the stage stops after
``ECO_VT_MAX_SWAPS`` (40) swaps. It writes ``6_1_fill``; with nothing to swap,
the database passes unchanged. In run b08 it took revision B from -4.91 to
+6.58 ps with eight swaps, and the fast corner's worst hold stayed at +7.26
ps. It comes last since it needs no route: in run b09, where it still came
before the hold stage, the hold stage put a hold buffer (BUFx2, 48 ps at the
slow corner) on ``out_tready``, which took ``out_tready`` to
``out_tuser[4]`` from +7.1 to -15.9 ps of setup (sign-off -17.1 ps).


Constraints in the ECO's sessions
=================================

The port budgets count from a register near the mean clock arrival
(``at_mean_arrival``, which gives ``set_input_delay`` and ``set_output_delay`` a
``-reference_pin``). A written SDC keeps the register that was chosen when the
constraints were last sourced, which for every stage after the tree stage was
the tree as it stood then. The ECO's clock edits and hold cells move the mean,
so the rounds, the SLVT swap and the hold stage source ``constraints/flow.sdc``
again on the routed trees, after the extraction has been read for each corner
(``load_fresh`` in ``flow/scripts/eco_common.tcl``), and the SDC that they
write carries the new choice. On run a18's final database the register that
the written SDC named had its clock about 26 ps after the mean at the fast
corner: the flow read +17.1 ps of hold on ``scan_in[2]`` to
``control.sample_data[12]``'s scan input, the constraints sourced again in the
same session read -8.8 ps, and sign-off, one corner a session, -9.5 ps. With
both corners loaded, the register is the one nearest the mean at both at once;
sign-off chooses one for each corner, so a few ps between the two remain.

A stage's route session loads the patch with the constraints that the stage
wrote before its route, so its own figures (``routed`` in the stage's report)
time the ports against the register chosen before the stage's edits. A stage
that wrote a patch is therefore timed again in a session of its own on the
constraints sourced afresh (``flow/scripts/eco_report.tcl``, ``after`` in the
report). After b09's first round the route session read +6.08 ps of setup
where the constraints sourced afresh read +1.07 ps.


Hold stage
==========

The hold stage (``eco.tcl`` with ``ECO_STEP=hold``) reads the last round's
result with its extraction and the constraints sourced afresh. It repairs slew
and capacitance, makes the clock edits other than the useful skew (clock slew
repeaters and the port balance), repairs setup misses only (no margin) and
repairs hold (10 ps to spare), and writes ``6_0_eco_hold``. Its route
(``ECO_HOLD_REROUTE_ATTEMPTS``, 3) takes the nets of the changed cells and of
the cells that abut them first, then the nets that the router names, and
every signal net in its last session. A database without a miss or a clock
edit passes unchanged.

A round after the first whose input meets setup at every corner passes it
unchanged, so ``ECO_ROUNDS`` is the most rounds, and the hold stage takes its
hold misses and port registers. Each round routes every signal net again, which
moves the worst setup paths by some tens of ps: a18's second round took setup
from +16.0 to +9.1 ps (``runs/a18_mended_rtl.rst``).

Port balance
============

Sign-off holds every register on a port path within 5% of the period of its
clock's mean latency, at every corner. The ECO's port balance, in the rounds
and in the hold stage, measures the registers at the slow corner as sign-off
measures them. A leaf whose port registers come more than
``ECO_PORT_SKEW_TOLERANCE`` (20 ps) early gets delay buffers ahead of its
driver. A port register more than 20 ps late is taken off its leaf and fed
from the nearest net up its branch, through tree buffers only and so never
above its clock gate, from which the net's arrival, the register's own wire and
a chain of delay buffers at the register come within 20 ps of the mean. On
a18's final database this moved five registers (51.3 to 54.8 ps late, and two
of 28.2 and 20.8 ps) to estimates within 6 ps of the mean.


Clock trees
===========

The tree stage moves tree buffers onto their loads and splits only leaf nets
(since run a09): on one placement that put 94.4% of the register clock pins
within 30 ps of their clock's mean, against 59.5% with a08's flow
(``make clock-leaves``, ``runs/a09_tree.rst``). Some of those moves put a tree
buffer across a macro pair from its loads, which the ECO's repeaters correct
after the route (``runs/a10_eco.rst``). One stage gate drives 4,672
registers; its branch sets the latency target, and the other branches, the
ungated registers among them, are padded to it (``runs/b02_tree_move.rst``).

Settings that neither level sets, each tried once and not adopted:
``CLOCK_MOVE_RULE = box_edge`` (b02), ``CLOCK_GATE_GROUP_SINKS`` (b03) and
``SCAN_ORDER = branch`` (b04).


Cell count
==========

``make cell-count`` (``flow/scripts/cell_count.tcl``) counts a database's
instances by what put them there, from the names that the flow gives them:
logic from the synthesized netlist, port, repair and hold buffers, the clock
tree, taps, macros and fillers. A buffer of no known kind fails it.
