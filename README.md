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

![Routed revision A, run a03](runs/a03_routed.png)

## Status

The block is **not signed off**, and revision B has not been started. No
routed database of the three-position netlist exists yet: the last routed
pass (a03) used the four-position netlist of a01, so its layout figures are a
first look, not the design's. Figures name the run that made them; the run
table is `runs/index.rst`.

**RTL freeze.** The RTL is frozen at commit 7412038 (`rtl/` and the file list
in `design.json`, `HASH_POSITIONS` = 3). Later commits changed the bench, the
documents and the flow only. From here on an RTL change needs a reason from a
report, a review or a failing test.

| target (the specification's) | measured | run, commit | state |
|---|---|---|---|
| 32 bytes per cycle, sustained, with an epoch swap | 32.000 | bench `test=workload`, 9756298 | met in RTL simulation |
| latency at most 16 cycles, identical for every beat | 12, spread 0 | every bench run, 9756298 | met in RTL simulation |
| about 50,000 placed cells | 50,649 logic cells at global placement, 3 positions | a02, 6d19ab9 | met |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | -131.9 ps at the end of global route, after hold repair; -14.0 ps after setup repair there, on one path that neither sign-off mode times (below) | a06, 00a8e9c | open: not routed |
| hold at SS and FF, 8 ps uncertainty | -299.0 ps, 566 endpoints, at the end of global route | a06, 00a8e9c | open |
| utilization 50% (revision A) | 51% after global route; 51.9% after routing at 4 positions (a03) | a06; a03 | open: routed figure at 3 positions to come |
| SLVT at most 28% of cells | 9.8% after the tree | a03 database, `scripts/vt_share.py` | met on a03 |
| static IR drop 3% per rail | not judged | a03 | open |
| port budgets and skew at port registers | port skew 83 ps against 50 | a03 | open |
| DRC and LVS | LVS passed; 3 router markers; DRC not judged | a03 | open |
| mutants and coverage | 29 of 30 (default draw) and 20 of 20 in the control logic; 100% lines and branches | bench of d146260 | met |

After setup repair at the global route of a06, the one miss left ran from
`test_mode` into `control.crossing.core_reset_sync.first`. Only the flow's own
constraints time that path: both sign-off modes hold `test_mode` constant.

The clock tree was the main work since a03. The tree builder left the
registers behind clock gates up to 124 ps late and the SRAM clock pins from
112 ps early to 206 ps late against the largest branch. Every clock gate is
now sized to ICGx4, and a post-tree step balances each gate's branch within
10 ps of the largest one on a global route of the tree
(`runs/a04_clock_balance.rst`). Setup then closes at the global route but for
the path above. Hold does not: a few long nets of the tree builder's own, up
to 188 um, reach 160 to 257 ps of wire delay on the global route, and the hold
repair of the global-route stage is slow on the paths that they clock. In
a06 it took 7,611 s, stopped with RSZ-0064 at -299 ps (566 endpoints), and its
buffers took setup back to -131.9 ps. Detailed routing of a06 then stopped
with DRT-0255 on ten pins of the two upper stacked macros, on the sides that
face the channels (`runs/a06_route_error.txt`).

Every miss of the last sign-off run (a03) is listed in `signoff/pending`; no
sign-off run of the three-position netlist has been made. Revision A is flat,
so flat timing across a hierarchy does not apply to it. The scan stitch ends
every chain on a reset flop; on a newly stitched netlist the four-state run
and the scan flush both pass.

### Open items

- Long clock nets: buffer the tree builder's longest nets, or give the tree
  wider wires, then balance again. Repair in the session that balanced the
  tree stops with EST-0104, while a new session on its database repairs
  without it, so hold repair at the tree belongs in a step of its own.
- The flow's constraints time `test_mode` as a data input; a false path from
  it, with its reason, would spare the repair work on paths that no mode has.
- A routed database, GDS and a whole sign-off run of the three-position
  netlist, then `signoff/pending` from that run.
- `make signoff` from a clean checkout has not finished yet: a04 was stopped
  by hand, a05 by EST-0104 and a06 by DRT-0255 in detailed routing
  (`runs/a04_clock_balance.rst`).
- Pin access of the upper stacked macros (`buckets.bucket_bank[2]`,
  `control.trainer.sketch.row0`) in the channels that also hold their clock
  gates, delay buffers and hold buffers.
- The outline (die 308.34 x 156.33 um, core 304.02 x 152.01 um) stays until a
  routed utilization at three positions shows it off 50%.
- A scripted ECO stage for the last violations on the routed database is
  drafted on the branch `eco-stage`. Its test on the routed database of a03
  met DRT-1231 and was stopped before its reroute ended, so it is not on the
  main line yet.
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
| `flow/` | Tcl on the installed OpenROAD flow scripts: setup, floorplan, pins, grid, scan, placement |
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

`make gds` builds revision A from the RTL to GDS, saving a database after each
stage under `build/nantucket`; a stage is rebuilt when the content of its
inputs changes. `make views` writes the hand-off views (netlist, SDC, LEF,
Liberty and SPEF for each corner, GDS) and `make signoff` runs the whole
sign-off and the project's own checks. `build/` is not committed.
