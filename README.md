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

![Routed revision A, run a07](runs/a07_routed.png)

## Status

The block is **not signed off**, and revision B has not been started. Run a07
(flow of commit 7c46100) is the first routed database of the three-position
netlist: detailed routing ended with no violation, fill and GDS followed, and a
whole sign-off run judged it in both modes at every corner (`runs/a07_route.rst`,
`runs/a07_signoff.txt`). Its verdict was SIGNOFF FAIL: 24 checks passed,
among them drc, lvs, routing, ir, power, gatesim, equiv and coverage; crossings,
slack, clocks and electrical have misses, every one now in `signoff/pending`
with its figure; and record failed since `runs/signoff.csv` had no row yet; a second whole run
with `--record` wrote that row. A third whole run, against the new pending list,
ended SIGNOFF OPEN: 25 passed, and crossings, slack, clocks and electrical open.
Figures name the run that made them; the run table is `runs/index.rst`.

a07 is not yet the product of `make signoff` from a clean checkout: its stages
ran with `make` in a working folder from synthesis on (synthesis taken over
from a06, whose inputs are the same), and a clean `make signoff` of the same
flow has not been run to its end.

**RTL freeze.** The RTL is frozen at commit 7412038 (`rtl/` and the file list
in `design.json`, `HASH_POSITIONS` = 3). Later commits changed the bench, the
documents, the flow and the sign-off configuration only. From here on an RTL
change needs a reason from a report, a review or a failing test.

| target (the specification's) | measured | run, commit | state |
|---|---|---|---|
| 32 bytes per cycle, sustained, with an epoch swap | 32.000 | bench `test=workload`, 9756298; sign-off bench of a07 | met in RTL simulation |
| latency at most 16 cycles, identical for every beat | 12, spread 0 | sign-off bench of a07 | met in RTL simulation |
| about 50,000 placed cells | 50,533 cells at synthesis (sign-off figure) | a07, 7c46100 | met |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | -85.4 ps, 479 of 19,598 endpoints, the record buffer's queue | sign-off of a07 | open |
| hold at SS, TT and FF, 8 ps uncertainty | -7.9 ps (1 endpoint) at SS, -7.7 ps (16) at FF | sign-off of a07 | open |
| utilization 50% (revision A) | 50.90% routed (`scripts/utilization.py`) | a07, 7c46100 | met |
| SLVT at most 28% of cells | 9.27% | a07, `scripts/vt_share.py` | met |
| static IR drop 3% per rail | ir passed | sign-off of a07 | met |
| port budgets and skew at port registers | port skew 82 ps against 50 at SS, 2 of 623 registers | sign-off of a07 | open |
| DRC and LVS | drc and lvs passed; 0 router violations | sign-off of a07 | met |
| clock and signal slew | 69 clock pins over 60 ps at TT; 121 signal pins over 0.32 ns at SS | sign-off of a07 | open |
| mutants and coverage | mutants and coverage passed | sign-off of a07 | met |

Three changes made a07 route. The upper macros of the three stacks had stood
half an M4 pitch off the routing grid, which stopped a06's detailed route; the
stacks now stand 1.104 um apart, a whole number of pitches. Clock nets that
spanned more than 50 um get a buffer for each 25 um group of loads before the
branches are balanced. Setup and hold are repaired after the tree in a session
of their own. The global-route stage then took 21 minutes instead of 2 h 20,
with no overflow and hold met there; detailed routing took 54 minutes at eight
threads.

The project's own checks all passed on a07's routed database: the four-state
simulation of the RTL and of the routed netlist, the scan flush through every
chain of the routed netlist, utilization (50.90%), the SLVT share (9.27%) and
the clock-tree figures. The clock-tree script reads placement parasitics, not
the extracted ones. Revision A is flat, so flat timing across a hierarchy does
not apply to it.

### Open items

- `make signoff` from a clean checkout, to the end, on the flow of a07.
- Setup in the record buffer's queue (-85.4 ps at SS), and the hold misses
  (-7.9 ps): the ECO stage drafted on the branch `eco-stage` is the means; its
  test on a03's routed database met DRT-1231 and was stopped, so it is not on
  the main line yet.
- Signal slew: buffers that hold repair put on long nets (hold21579,
  place11650) see 0.73 ns at their inputs.
- Clock slew at TT (69 pins of `control.record.slot[0].even_line` over 60 ps)
  and port skew at `dictionary.bank_line[524]` (82 ps against 50).
- The shift-mode [[crossing]] entry for `rst_n` and `ring_rst_n` matches
  nothing, since sign-off searches no crossing in `shift`; it is to go.
- The flow's constraints time `scan_en` into the ring-domain scan enables
  from a port budget (-104 ps routed) that neither sign-off mode uses.
- The outline (die 308.34 x 156.33 um, core 304.02 x 152.01 um,
  `die_area_um2` 48,203) gave 50.90% routed utilization in a07 and stays.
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
