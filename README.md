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

The block is **not signed off**, and revision B has not been started. The RTL
is not frozen yet. Figures name the run that made them; the run table is
`runs/index.rst`. Run a03 routed the four-position netlist of a01, before the
choice of three positions and the sketch write fix, so its layout figures are
a first look, not the design's.

| target (the specification's) | measured | run, commit | state |
|---|---|---|---|
| 32 bytes per cycle, sustained, with an epoch swap | 32.000 | bench `test=workload`, 9756298 | met in RTL simulation |
| latency at most 16 cycles, identical for every beat | 12, spread 0 | every bench run, 9756298 | met in RTL simulation |
| about 50,000 placed cells | 50,649 logic cells at global placement, 3 positions | a02, 6d19ab9 | met |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | -31.8 ps after routing (4 positions) | a03 | open |
| hold at SS and FF, 8 ps uncertainty | -20.6 ps at FF after routing | a03 | open |
| utilization 50% (revision A) | 51.9% after routing | a03 | open: outline to be corrected |
| SLVT at most 28% of cells | 9.8% after the tree | a03 database, `scripts/vt_share.py` | met on a03 |
| static IR drop 3% per rail | not judged (run stopped) | a03 | open |
| port budgets and skew at port registers | port skew 83 ps against 50 | a03 | open |
| DRC and LVS | LVS passed; 3 router markers; DRC not judged | a03 | open |
| mutants and coverage | 27 of 30 and 20 of 20; 100% lines and branches | 9756298 | met |

The four-state run of the routed netlist of a03 left `scan_out` unknown in
the functional mode, because 13 of the 16 chains ended on flops without a
reset. The stitch now ends every chain on a reset flop; on a newly stitched
netlist the four-state run and the scan flush both pass, and the later stages
have not been rerun since. Revision A is flat, so flat timing
across a hierarchy does not apply to it. Every miss of the last sign-off run
is listed in `signoff/pending`.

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
sign-off and the project's own checks. `make signoff` has not yet been run
from a clean checkout. `build/` is not committed.
