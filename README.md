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

![Routed revision A, run a08](runs/a08_routed.png)

## Status

The block is **not signed off**, and revision B has not been started. The
last whole sign-off is still that of run a08: `make signoff` from a clean
checkout of commit db5401b, run to its end in a fresh clone with an empty
build folder (synthesis, scan, clock trees, global and detailed route, the
routed ECO, GDS, views, the whole sign-off run in both modes at every corner,
and the project's own checks, in 4 h 15 min at eight threads;
`runs/a08_clean.rst`, `runs/a08_signoff.txt`). Against its pending list a08
ended **SIGNOFF OPEN**: 27 checks passed, among them lock, crossings, drc,
lvs, routing, ir, power, gatesim, equiv, rtl, electrical, record, coverage
and mutants, and slack and clocks are open with every miss in
`signoff/pending`. Figures name the run that made them; the run table is
`runs/index.rst`.

Run a09 (commits c103920 to 33db204) changed the clock tree and the routed
ECO and was taken from a new placement through detailed route and into the
ECO's new detailed route; its reroute was still running when this was written, so a09 has no GDS or sign-off yet. Up to the ECO it came out further from closure than a08: setup -172.3 ps and hold -84.8 ps on the routed block before the ECO (a08: -71.3 and -29.5). Its records are `runs/a09_tree.rst`
and `runs/a09_route.rst`.

**RTL freeze.** The RTL is frozen at commit 7412038 (`rtl/` and the file list
in `design.json`, `HASH_POSITIONS` = 3). Later commits changed the bench, the
documents, the flow and the sign-off configuration only. From here on an RTL
change needs a reason from a report, a review or a failing test.

| target (the specification's) | measured | run, commit | state |
|---|---|---|---|
| 32 bytes per cycle, sustained, with an epoch swap | 32.000 | bench `test=workload`, 9756298; sign-off bench of a08 | met in RTL simulation |
| latency at most 16 cycles, identical for every beat | 12, spread 0 | sign-off bench of a08 | met in RTL simulation |
| about 50,000 placed cells | 50,533 cells at synthesis (sign-off figure) | a08, db5401b | met |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | -32.9 ps, 114 of 19,598 endpoints, the record buffer's queue; output setup -8.1 ps at `out_tvalid` | sign-off of a08 | open |
| hold at SS, TT and FF, 8 ps uncertainty | +0.5 ps worst | sign-off of a08 | met |
| utilization 50% (revision A) | 51.41% routed (`scripts/utilization.py`) | a08, db5401b | met |
| SLVT at most 28% of cells | 9.28% | a08, `scripts/vt_share.py` | met |
| static IR drop 3% per rail | ir passed | sign-off of a08 | met |
| port budgets and skew at port registers | port skew 119 ps against 50 at SS, 2 of 622 registers | sign-off of a08 | open |
| DRC and LVS | drc and lvs passed; 0 router violations | sign-off of a08 | met |
| clock and signal slew | 7 clock pins over 60 ps at TT (70.7 ps worst); no signal pin over 0.32 ns | sign-off of a08 | open (clock), met (signal) |
| mutants and coverage | mutants and coverage passed | sign-off of a08 | met |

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

The project's own checks all passed on a08's routed database, run by
`make signoff`: the four-state simulation of the RTL and of the routed
netlist, the scan flush through every chain of the routed netlist (16 chains,
9,033 flops), utilization (51.41%), the SLVT share (9.28%) and the clock-tree
figures. The clock-tree script reads placement parasitics, not the extracted
ones. Revision A is flat, so flat timing across a hierarchy does not apply to
it. A dry run of `.ci/run` in a fresh clone of 5d3b4b1 with an empty HOME
passed all six steps in 17 min 21 s.

### Open items

- Setup in the record buffer's queue (-32.9 ps at SS, 114 endpoints, sign-off
  of a08): the paths have long nets that route differently each time, and
  lost 38 ps from the ECO's estimate to its new route in a08. In a09 the same
  paths were -106.9 ps at the end of the global-route stage (a08: -62.8 ps
  worst) and the routed block read -172.3 ps before the ECO; a placement that
  keeps the queue's logic together has not been tried.
- Output setup at `out_tvalid` (-8.1 ps at SS, from `core_reset.second`,
  sign-off of a08).
- Port skew (119 ps against 50 at SS, sign-off of a08): a08's late port
  register `data_to_resolve.q[91]` hung on the far side of the largest gated
  branch, which the long-net split had made one or two stages deeper than the
  rest (`runs/a09_tree.rst`). a09's tree leaves such nets as built and moves
  tree buffers onto their loads; sign-off has not judged it yet.
- Clock slew at TT: 7 pins of `control.record.slot[0].odd_line` over 60 ps
  (sign-off of a08). In a09's tree the worst register clock pin read 39.3 ps
  at SS on the global-route estimate; sign-off has not judged it yet.
- Hold in a09: repair at global route stopped with RSZ-0064 and left -70.0 ps
  on a scan hop between the record buffer's slots
  (`control.record.slot[1].even_line[82]` to `slot[0].even_line[82]`), and
  a09's tree needed 9,954 hold buffers after the tree against a08's 6,998.
- The routed ECO's incremental global route of a09's patch (597 cells added,
  1,084 resized) stopped with GRT-0116; it now leaves overflow to the detailed
  router and the guard. The overflow's size was not reported.
- The outline (die 308.34 x 156.33 um, core 304.02 x 152.01 um,
  `die_area_um2` 48,203) gave 51.41% routed utilization in a08 and stays.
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
