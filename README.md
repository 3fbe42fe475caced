# Nantucket-CMP

Nantucket-CMP is the shared-dictionary compression engine of a CXL memory
expander. It takes 4 KB pages as 32-byte beats on a 256-bit AXI4-Stream from
the west, matches them against a 16 KB dictionary that it trains online from
the pages themselves, and sends each beat east 12 cycles later as literals and
4-byte match tokens. Before a new dictionary (epoch) is used it is sent
downstream as a record, so the decoder elsewhere can expand every page. The
block is ASAP7 at 1.0 GHz, flat, with 14 SRAM macros in one row along the south
edge. Revision A is described here; revision B, the same logic in a shorter
outline, follows it.

![Routed revision A, run a12](runs/a12_routed.png)

## Status

The block is **not signed off**, and revision B has not been started. The
latest whole sign-off run is a12's: **SIGNOFF OPEN**, 28 checks passed (drc,
lvs, routing, clocks, electrical, crossings, equiv, rtl, gatesim, ir, power,
record, coverage and mutants among them), and slack open with its two misses
listed in `signoff/pending` (`runs/a12_signoff.txt`):

- setup at SS: -15.2 ps on 10 of 19,598 endpoints, worst `pack.beat_valid`
  to `control.record.queue[26]`, the record buffer's queue;
- hold at FF: -2.8 ps on one scan hop, `control.record.count[4]` to
  `control.record.queue[18]/SI`, in both modes.

a12 is the routed ECO's second round (commit 99c1ef8) on the first-round
database of run a11, which took the flow from a clean checkout of 0e8922d
through synthesis, placement, the trees, global and detailed route (no
overflow, no violation) and the first ECO round (`runs/a11_clean.rst`), but
was stopped before its second round. The second round added one clock edit,
useful skew on leaves whose registers miss setup as captures (3e9535b; below),
which delayed 13 leaves of the record queue's tree by 20 buffers; the new
detailed route left no violation. Then the final report, GDS, two whole
sign-off runs (against a10's pending rows, then against the rows brought up to
a12's misses) and the project's own checks ran on the result
(`runs/a12_eco.rst`). a12 is thus not a `make signoff` from a clean checkout:
its first ECO round ran without the new edit, and both rounds were started by
hand with the `make eco` recipe's commands in a11's build folder. The last
`make signoff` from a clean checkout run to its end is a08's (db5401b).

Against a10's whole run (SIGNOFF OPEN, 27 passed, slack and electrical open),
a12 cut the worst setup miss from -26.1 ps on 40 endpoints to -15.2 ps on 10,
brought the slew limit on data pins from 27 pins over to none (the slew repair
on the global route's estimate, e4c3832), kept port skew met (44.1 ps against
50) and the clock pins' slew met (35.4 ps at TT against 60), and has one hold
miss of 2.8 ps where a10 had none (+1.2 ps): the leaf that the useful skew
delayed had +0.9 ps of hold before the edit, and the edit reports hold but does
not weigh it. Figures name the run that made them; the run table is
`runs/index.rst`.

**RTL freeze.** The RTL is frozen at commit 7412038 (`rtl/` and the file list
in `design.json`, `HASH_POSITIONS` = 3). Later commits changed the bench, the
documents, the flow and the sign-off configuration only. From here on an RTL
change needs a reason from a report, a review or a failing test.

| target (the specification's) | measured | run, commit | state |
|---|---|---|---|
| 32 bytes per cycle, sustained, with an epoch swap | 32.000 | bench `test=workload`, 9756298; sign-off bench of a12 | met in RTL simulation |
| latency at most 16 cycles, identical for every beat | 12, spread 0 | sign-off bench of a12 | met in RTL simulation |
| about 50,000 placed cells | 50,533 cells at synthesis (sign-off figure) | a08, db5401b | met |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | -15.2 ps, 10 of 19,598 endpoints, the record buffer's queue; output setup met | sign-off of a12 | open |
| hold at SS, TT and FF, 8 ps uncertainty | -2.8 ps at FF on one scan hop into the record queue; +4.9 ps at SS, +8.2 ps at TT | sign-off of a12 | open |
| utilization 50% (revision A) | 51.57% routed (`scripts/utilization.py`) | a12 | met |
| SLVT at most 28% of cells | 10.97% (7,518 of 68,537 cells) | a12, `scripts/vt_share.py` | met |
| static IR drop 3% per rail | ir passed | sign-off of a12 | met |
| port budgets and skew at port registers | port skew 44.1 ps against 50 | sign-off of a12 | met |
| DRC and LVS | drc and lvs passed; 0 router violations | sign-off of a12 | met |
| clock and signal slew | clock pins within 60 ps at TT (35.4 ps); no pin over 0.32 ns at any corner | sign-off of a12 | met |
| mutants and coverage | mutants and coverage passed | sign-off of a12 | met |

The flow ends with a routed ECO (`flow/scripts/eco.tcl`, `make eco`) in two
rounds, the second on the first's result and its extraction. Each round, on
the extracted routed wires, first repairs slew and capacitance with the nets
that it changes estimated from their global routes, so that it sees the
detours of nets that cross the macro row (a change made after a10, see the
open items), then edits the clock tree (`flow/scripts/eco_clock.tcl`, since a10):
a clock net whose sinks see more than the slew bound gets a repeater for
those sinks, above the macro row where a macro lies between them and the
driver, and a leaf whose port registers come more than 20 ps before their
clock's mean latency gets delay buffers ahead of its driver. A leaf without
port registers whose registers miss setup as captures, while every path that
they launch has slack to spare, gets delay buffers ahead of its driver too,
enough to clear the worst capture by 15 ps (useful skew, since 3e9535b). It then repairs
setup (with 30 ps to spare) and hold, places only the changed cells, routes
every data net and every edited clock net again while the other clock nets
keep their routed wires, and refills. A net whose global route misses one of
its pins is left out of the slew repair and named in the round's report. A
round without violations, slew repair or clock edits passes its database
unchanged. A guard stops
a round when its new route leaves more violations than the full route did;
`make eco-guard-test`, in CI, sees that guard pass a full reroute of ORFS's gcd
example and stop one cut short after the router's first iteration (51
violations, FLW-0963; `runs/eco_guard.txt`). The tree stage moves tree buffers
onto their loads and splits only leaf nets (a09): on one placement that put
94.4% of the register clock pins within 30 ps of their clock's mean, against
59.5% with a08's flow (`make clock-leaves`, `runs/a09_tree.rst`); some of
those moves put a tree buffer across a macro pair from its loads, which the
ECO's repeaters now correct after the route (`runs/a10_eco.rst`).

The project's own checks all passed on a12's routed database, each script
run on a12's final database and netlist (`make own-checks` with the build
folder named): the four-state simulation of the RTL and of the routed netlist
(657 cycles, no unknown control output), the scan flush through every chain of
the routed netlist (16 chains, 9,033 flops), utilization (51.57%), the SLVT
share (10.97%) and the clock-tree figures. The clock-tree script reads
placement parasitics, not the extracted ones. Revision A is flat, so flat
timing across a hierarchy does not apply to it.

CI: the project's CI run at 25c7f49 failed in its pytest step, since the
`python3` on its PATH had no pytest (`.ci/run` had installed the
distribution's `python3-pytest`, which only the system Python sees). `.ci/run`
now runs the tests on the PATH's Python if it has pytest or pip can add it,
and on the system Python with `python3-pytest` otherwise (c51b881). A dry run
of `.ci/run` in a fresh clone of c51b881 with an empty HOME passed all six
steps in 31 min 3 s on eight cores; there pip added pytest to the PATH's
Python. A second, in a fresh clone of cf4fd59 (a12's records), passed all six
in 29 min 55 s on eight cores with the machine otherwise idle. An earlier dry run of a000f4c on a newly installed machine passed in
39 min 5 s on three cores, and one of 95274db in 17 min 17 s with the machine
to itself.

### Open items

- Setup in the record buffer's queue: -15.2 ps at SS, 10 endpoints (sign-off
  of a12), worst `pack.beat_valid` to `control.record.queue[26]`
  (`runs/a12_worst_paths.txt`); a10 had -26.1 ps on 40 endpoints. The ECO's
  second round repaired the paths to +15.2 ps on its estimate, short of its
  30 ps target, and its new detailed route of every data net lost the rest;
  each such route moves the worst paths by some tens of ps. Two causes stand
  in the reports. The launching registers come late: a10's and a11's
  `flow.stall_q`, a port register, by the ECO's port-skew edit (three
  buffers, 65 ps at SS), and a12's `pack.beat_valid` on a leaf 41.6 ps after
  its clock's mean latency, while the queue's own gated tree reaches its
  registers about 43 ps before that mean; the useful skew
  (3e9535b) now delays the queue's leaves that miss, and in a12 took the
  worst from -25.3 to -15.2 ps and the endpoints from 37 to 10. The worst
  capture of a12 sits on a leaf that the round did not delay: the round
  decides on its estimate before repair, which named 13 leaves where a trial
  on the same database before the slew repair named 20. And the paths are
  deep: in a timing report on a11's placed database (ideal clocks, placement
  estimate) the worst queue path, `control.record.append_line[1]` to
  `control.record.queue[15]`, passes 17 cells, 13 of them logic (the slot
  select, the byte placement by the count and the merge), and missed by 0.24
  ps before the tree; a12's worst passes a fan-out of 83 on one buffer. The
  record buffer's cells spread over half the core (x 139 to 292 um, y 2 to
  143 um); a placement that keeps the queue's logic together has not been
  tried.
- Hold at FF: -2.8 ps on one scan hop, `control.record.count[4]` to
  `control.record.queue[18]/SI`, in both modes (sign-off of a12). Its
  capture leaf is one that the useful skew delayed by two buffers while its
  worst hold stood at +0.9 ps; the edit reports each leaf's worst hold but
  does not weigh it, and the round's hold repair reached +5.0 ps on its
  estimate, which the new route lost.
- The useful skew has run only as a second round on a first round made
  without it. In a clean run it also acts in the first round, where a11 had
  -172.3 ps before repair; what it does there has not been seen.
- The ECO's port-skew edit finds 599 port registers of `clk` by walking the
  netlist from the ports, and sign-off's port-skew check counts 622; a trial
  on the timing graph's fan-in and fan-out of the ports found 717 of both
  clocks against sign-off's 740, and crashed (signal 11) when all ports were
  given at once. Sign-off's worst port register of a12,
  `control.record.header_pending`, 44.1 ps from the mean against 50, is not
  in the ECO's set, so the ECO does not balance it.
- Slew limit on data nets: met in a11's first ECO round and in a12 (sign-off
  found no pin over 0.32 ns at any corner), after a10 had 27 pins over on the
  `scan_en` buffer tree. The ECO repairs slew on the global route's estimate
  before its clock edits in every round, since a placement estimate knows
  nothing of the detours of nets that cross the macro row. A net whose global
  route misses a pin is left out of the repair: 30 nets in a12's round, of
  which none was over the limit at sign-off; nothing stops that from
  happening on another route.
- The tree stage's move of tree buffers onto their loads can put a buffer
  across a macro pair from some of its loads (`runs/a09_tree.rst`); the ECO's
  repeaters correct the slew that follows, after the route, and shift those
  registers' clocks (in a global-route estimate on a09's final database, the
  record buffer's slot 1 by about 150 ps earlier). The
  move itself does not yet weigh macros.
- Hold repair at global route stopped with RSZ-0064 in a09 and left -70.0 ps
  on a scan hop between the record buffer's slots; the routed ECO met it.
  a09's tree needed 9,954 hold buffers after the tree against a08's 6,998.
- The routed ECO's incremental global route leaves overflow to the detailed
  router and the guard; its size is not reported.
- a09, a10 and a12 were built stage by stage; `make signoff` from a clean
  checkout of the present flow has not been run to its end. a11 ran its
  steps from a clean checkout of 0e8922d (`runs/a11_clean.rst`): its detailed
  route took 2 h 3 min and its global-route stage 1 h 24 min at 12 threads,
  and each ECO round about 2 h 40 min (a12's detailed route 2 h 19 min), so
  that the whole run takes about ten and a half hours on this machine.
- The outline (die 308.34 x 156.33 um, core 304.02 x 152.01 um,
  `die_area_um2` 48,203) gave 51.41% routed utilization in a08, 51.55% in
  a09, 51.48% in a10 and 51.57% in a12, and stays.
- Four mutants survive across the two draws: two that we argue equivalent,
  one that changes only what the specification leaves open, and one that no
  port shows (`runs/mutants.rst`).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `nantucket` |
| `tb/` | the self-checking top-level bench and the project's own SRAM models |
| `model/` | Python reference model and a checker for bench traces |
| `constraints/` | SDC for the `func` and `shift` modes and the flow's own |
| `flow/` | Tcl on the installed OpenROAD flow scripts: setup, floorplan, pins, grid, scan, placement, clock trees, routing and the routed ECO |
| `scripts/` | the project's own checks of the placed design |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |
| `tests/` | pytest cases for the model and the project's checks, and their inputs |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 kit as installed
under `$FLOW_HOME/platforms/asap7`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    signoff run signoff/nantucket.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci
    make ci-flow
    make early
    make check-floorplan
    python3 -m pytest -q tests
    make eco-guard-test

`make gds` builds revision A from the RTL to GDS, saving a database after each
stage under `build/nantucket` (the last before the final report is the routed
ECO, `make eco`); a stage is rebuilt when the content of its
inputs changes. `make views` writes the hand-off views (netlist, SDC, LEF,
Liberty and SPEF for each corner, GDS) and `make signoff` runs the whole
sign-off and the project's own checks. `build/` is not committed.
`make own-checks` runs the project's own checks on the final database and
netlist, or on those that `OWN_ODB` and `OWN_NETLIST` name, and builds nothing
(`make check-own` builds the final database first); a missing input fails.
`make clock-leaves` reports every register's clock arrival against its
clock's mean on a tree database (4_1_cts.odb by default, `CLOCK_ODB=` for
another), and `make eco-guard-test` runs the ECO's guard test on its own.
