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

![Placed revision A (run a01)](runs/a01_placed.png)

## Status

Figures below come from commit f4ecd54 and the runs named beside them. The
block is **not signed off**. What is closed and what is open:

| target (the specification's) | measured | where | state |
|---|---|---|---|
| 32 bytes per cycle, sustained, with an epoch swap | 32.000 | bench `test=workload` | met in RTL simulation |
| latency at most 16 cycles, identical for every beat | 12, spread 0 | every bench run | met in RTL simulation |
| about 50,000 placed cells | 53,011 at 4 positions (a01); 49,727 synthesized at 3 | runs/cell_count.rst | `HASH_POSITIONS` set to 3 |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | +3.8 ps after placement, ideal clocks | a01 | open: no clock tree or routing yet |
| hold at SS and FF, 8 ps uncertainty | -16.4 ps before the tree | a01 | open |
| utilization 50% (revision A) | 48.8% after placement | a01 | open: routed figure needed |
| SLVT at most 28% of cells | 15.8% at synthesis | a01 | open: routed figure needed |
| static IR drop 3% per rail | not run | | open |
| port budgets, clocks, DRC, LVS, sign-off | not run beyond `--early` | | open |

Revision B has not been started.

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

`make place` builds revision A through detailed placement, saving a database
after each stage under `build/nantucket`. `build/` is not committed.
