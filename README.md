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

![Routed revision A, run a09](runs/a09_routed.png)

## Status

The block is **not signed off**, and revision B has not been started. The
latest run, a09 (commits c103920 to 33db204, from a placement made with the
flow of c72f095), changed the clock tree and the routed ECO and was taken
through global and detailed route, the ECO, GDS, views, a whole sign-off run
in both modes at every corner and the project's own checks
(`runs/a09_tree.rst`, `runs/a09_route.rst`, `runs/a09_signoff.txt`). It was
built stage by stage in a working build folder, not by `make signoff` from a
clean checkout; its tree stage ran at four threads and the rest at twelve.
Its whole sign-off run, against a08's pending list, ended SIGNOFF FAIL with 26 checks passed, among them drc, lvs, routing, crossings, equiv, rtl, gatesim, ir, power, record, coverage and mutants; slack, clocks and electrical failed, each partly because a08's pending rows no longer matched (output setup and clock slew at TT now pass). A third whole run, against `signoff/pending` brought up to a09's three misses, ended **SIGNOFF OPEN**: 26 checks passed, lock and record among them, and slack, clocks and electrical are open with every miss listed. Figures name the run that made them; the run table is
`runs/index.rst`.

Against a08 (the last `make signoff` from a clean checkout, commit db5401b,
SIGNOFF OPEN with 27 checks passed), a09 took setup at SS from -32.9 to
-16.7 ps (78 endpoints, the worst in the record buffer's queue), met output setup
(a08: -8.1 ps at `out_tvalid`) and the clock slew limit at TT (a08: 70.7 ps
against 60), and cut the port skew from 119 to 68.7 ps against 50. It brought
a new miss: seven clock pins over the 0.32 ns slew limit, the inputs of split
buffers on long clock nets that the tree's new buffer moves left behind.

**RTL freeze.** The RTL is frozen at commit 7412038 (`rtl/` and the file list
in `design.json`, `HASH_POSITIONS` = 3). Later commits changed the bench, the
documents, the flow and the sign-off configuration only. From here on an RTL
change needs a reason from a report, a review or a failing test.

| target (the specification's) | measured | run, commit | state |
|---|---|---|---|
| 32 bytes per cycle, sustained, with an epoch swap | 32.000 | bench `test=workload`, 9756298; sign-off bench of a09 | met in RTL simulation |
| latency at most 16 cycles, identical for every beat | 12, spread 0 | sign-off bench of a09 | met in RTL simulation |
| about 50,000 placed cells | 50,533 cells at synthesis (sign-off figure) | a08, db5401b | met |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | -16.7 ps, 78 of 19,598 endpoints, the record buffer's queue; output setup met | sign-off of a09 | open |
| hold at SS, TT and FF, 8 ps uncertainty | +0.9 ps worst (FF, func) | sign-off of a09 | met |
| utilization 50% (revision A) | 51.55% routed (`scripts/utilization.py`) | a09 | met |
| SLVT at most 28% of cells | 10.87% (7,441 of 68,458 cells) | a09, `scripts/vt_share.py` | met |
| static IR drop 3% per rail | ir passed | sign-off of a09 | met |
| port budgets and skew at port registers | port skew 68.7 ps against 50 at SS, 192 of 622 registers (the east output register early) | sign-off of a09 | open |
| DRC and LVS | drc and lvs passed; 0 router violations | sign-off of a09 | met |
| clock and signal slew | clock pins within 60 ps at TT; 7 pins over 0.32 ns at SS, all inputs of clock split buffers (508 ps worst) | sign-off of a09 | met (clock pins), open (slew limit) |
| mutants and coverage | mutants and coverage passed | sign-off of a09 | met |

The flow ends with a routed ECO (`flow/scripts/eco.tcl`, `make eco`): on
the extracted routed wires it repairs slew, setup (with 30 ps to spare since
a09) and hold, places only the changed cells, routes every data net again
from its guides while the clock nets keep their routed wires (since a09), and
refills. A guard stops it when the new route leaves more violations than the
full route did; `make eco-guard-test`, in CI, sees that guard pass a full
reroute of ORFS's gcd example and stop one cut short after the router's first
iteration (69 violations, FLW-0963; `runs/eco_guard.txt`). In a08 the ECO took hold from
-29.5 to -6.9 ps on the flow's own extraction (+0.5 ps at sign-off) and
removed every slew miss; setup, repaired to +5.1 ps on its estimate, came out
at -32.9 ps after the new route. The clock tree stage now moves tree buffers
onto their loads and splits only leaf nets (a09): on one placement that put
94.4% of the register clock pins within 30 ps of their clock's mean, against
59.5% with a08's flow (`make clock-leaves`, `runs/a09_tree.rst`).

The project's own checks all passed on a09's routed database (`make
check-own`): the four-state simulation of the RTL and of the routed netlist
(657 cycles, no unknown control output), the scan flush through every chain
of the routed netlist (16 chains, 9,033 flops), utilization (51.55%), the SLVT
share (10.87%) and the clock-tree figures. The clock-tree script reads placement parasitics, not the extracted
ones. Revision A is flat, so flat timing across a hierarchy does not apply to
it. A dry run of `.ci/run` in a fresh clone of 5d3b4b1 with an empty HOME
passed all six steps in 17 min 21 s; after 33db204 changed the ECO, `make
eco-guard-test` alone was run again and passed.

### Open items

- Setup in the record buffer's queue: -16.7 ps at SS, 78 endpoints (sign-off
  of a09), worst `control.record.append_line[1]` to
  `control.record.queue[416]`. The ECO repaired it to +15.8 ps on its
  estimate and the new route lost 32.5 ps. The paths were -106.9 ps at the end
  of the global-route stage; a placement that keeps the queue's logic
  together has not been tried.
- Port skew: 68.7 ps against 50 at SS (59.5 at TT, 52.7 at FF; sign-off of
  a09). The late outlier of a08 is gone; now the east output register comes
  early (`out_tdata[38]` at 496 ps against a port-register mean of 565), and
  192 of 622 port registers are outside 50 ps at SS.
- Slew limit on clock nets: 7 pins over 0.32 ns at SS (508 ps at
  `clock_split_60/A`), all inputs of split buffers on long clock nets. One of
  them (`clock_split_58`) hangs behind a tree buffer that the move put across
  a macro column from it (`runs/a09_tree.rst`); the move does not yet weigh
  the split that follows it.
- Hold repair at global route stopped with RSZ-0064 in a09 and left -70.0 ps
  on a scan hop between the record buffer's slots; the routed ECO met it
  (+0.9 ps at sign-off). a09's tree needed 9,954 hold buffers after the tree
  against a08's 6,998.
- The routed ECO's incremental global route of a09's patch (597 cells added,
  1,084 resized) stopped with GRT-0116; it now leaves overflow to the detailed
  router and the guard. The overflow's size was not reported.
- a09 was built stage by stage in a working build folder; `make signoff` from
  a clean checkout of its commits has not been run.
- The outline (die 308.34 x 156.33 um, core 304.02 x 152.01 um,
  `die_area_um2` 48,203) gave 51.41% routed utilization in a08 and 51.55% in
  a09, and stays.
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
`make clock-leaves` reports every register's clock arrival against its
clock's mean on a tree database (4_1_cts.odb by default, `CLOCK_ODB=` for
another), and `make eco-guard-test` runs the ECO's guard test on its own.
