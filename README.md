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

The block is **not signed off**, and revision B has not been started. Run a08
is `make signoff` from a clean checkout of commit db5401b, run to its end in a
fresh clone with an empty build folder: synthesis, scan, clock trees, global
and detailed route, the routed ECO, GDS, views, the whole sign-off run in both
modes at every corner, and the project's own checks, in 4 h 15 min at eight
threads (`runs/a08_clean.rst`, `runs/a08_signoff.txt`). Its sign-off verdict
was SIGNOFF FAIL: 24 checks passed, among them crossings, drc, lvs, routing,
ir, power, gatesim, equiv, rtl, coverage and mutants; slack and electrical
failed where hold and signal slew, listed as misses from a07, now pass (those
pending rows are gone); setup and the clock checks stay open, and record
failed until a second whole run with `--record` wrote a08's row of
`runs/signoff.csv`. In the clean clone `lock` had nothing to compare. A third whole run on
a08's results, in this checkout against the new pending list and a08's row,
ended **SIGNOFF OPEN**: 27 checks passed, lock, electrical and record among
them, and slack and clocks are open with every miss in `signoff/pending`.
Figures name the run that made them; the run
table is `runs/index.rst`.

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

The flow now ends with a routed ECO (`flow/scripts/eco.tcl`, `make eco`):
on the extracted routed wires it repairs slew, setup and hold, places only the
changed cells, routes every signal net again from its guides and refills. In
a08 it took hold from -29.5 to -6.9 ps on the flow's own extraction (+0.5 ps
at sign-off) and removed every slew miss; setup, repaired to +5.1 ps on its
estimate, came out at -32.9 ps after the new route (a07: -85.4 ps at
sign-off). Clock groups whose driver stood far from them now get a buffer of
their own, which took the clock slew at TT from 255 ps on 69 pins to 70.7 ps
on 7. The flow's constraints bound `scan_en` into the ring domain by the ring
cycle, which removed a flow-only miss of -104 ps that repair had chased.

The project's own checks all passed on a08's routed database, run by
`make signoff`: the four-state simulation of the RTL and of the routed
netlist, the scan flush through every chain of the routed netlist (16 chains,
9,033 flops), utilization (51.41%), the SLVT share (9.28%) and the clock-tree
figures. The clock-tree script reads placement parasitics, not the extracted
ones. Revision A is flat, so flat timing across a hierarchy does not apply to
it. A dry run of `.ci/run` in a fresh clone of db5401b with an empty HOME
passed all five steps.

### Open items

- Setup in the record buffer's queue (-32.9 ps at SS, 114 endpoints): the
  paths have long nets that route differently each time, and lost 38 ps from
  the ECO's estimate to its new route. A second ECO round, or a placement that
  keeps the queue's logic together, has not been tried.
- Output setup at `out_tvalid` (-8.1 ps at SS, from `core_reset.second`).
- Port skew: `data_to_resolve.q[91]` at 634 ps against a port-register mean
  of 515 at SS (119 ps against 50). On a07 the late register
  (`dictionary.bank_line[524]`) hung on a tree buffer that drove its split
  groups over about 100 um of wire. On a08 (signoff's SS parasitics) the late
  register hangs behind `clkbuf_4_11_0__44962_`, which drives two loads over
  33.7 fF of wire; the buffer that the split put at one far group
  (`clock_split_198`) arrives 103 ps after that driver, about 70 ps more than
  a stage near its load. The split thus shortens the leaf wires but leaves
  the long wire ahead of the new buffer, and nothing balances such ungated
  branches. Moving the tree's own buffers towards their loads, or putting the
  new buffer halfway, has not been tried.
- Clock slew at TT: 7 pins of `control.record.slot[0].odd_line` over 60 ps.
- The ECO's guard that stops on more routing violations after its reroute
  than after the full route has not been seen to fail on a bad input.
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
