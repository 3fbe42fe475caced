# Nantucket-CMP

Nantucket-CMP is the shared-dictionary compression engine of a CXL memory
expander. It takes 4 KB pages as 32-byte beats on a 256-bit AXI4-Stream from
the west, matches them against a 16 KB dictionary that it trains online from
the pages themselves, and sends each beat east 12 cycles later as literals and
4-byte match tokens. Before a new dictionary (epoch) is used it is sent
downstream as a record, so the decoder elsewhere can expand every page. The
block is ASAP7 at 1.0 GHz, flat, with 14 SRAM macros in one row along the south
edge. It comes in two revisions with the same logic: revision A (die 308.34 x
156.33 um) and revision B (die 308.34 x 146.88 um), whose lower north edge
leaves the CXL controller a strip 9.45 um deep across the die.

![Routed revision A, run a17](runs/a17_routed.png)

## Status

**Revision A is signed off.** Run a17, one `make signoff NUM_CORES=12` in a
fresh clone of 817dd51 with an empty build folder, rebuilt every result from
the RTL to GDS and views, with the routed ECO's three rounds, ran
`signoff run signoff/nantucket.toml` whole, which ended in **SIGNOFF PASS**
(28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults), and ran the project's own checks, which all passed. The make took
5 h 7 min on this machine (`runs/a17_clean.rst`, `runs/a17_signoff.txt`,
worst path `runs/a17_worst_paths.txt`). A second whole sign-off run of a17's
final database, with the lock beside the checkout and `--record`, at 0b10f38
(the shared entries of both levels' configurations then moved to
`signoff/nantucket_common.toml`), passed too: **SIGNOFF PASS**, 28 passed, lock
passed; its figures are the revision A rows of `runs/signoff.csv`. Since
817dd51 the flow's scripts changed for revision B: the Makefile builds either
level (`LEVEL=a` or `b`), the stream pins are placed on revision A's core
height (`PIN_CORE_HEIGHT`, the same places for A), and the tree stage and the
scan stitch gained settings that neither level sets (`CLOCK_MOVE_RULE`,
`CLOCK_GATE_GROUP_SINKS`, `SCAN_ORDER`). None of these changes what revision
A's build does, but revision A has not been rebuilt with them.

**Revision B is not signed off yet.** Run b01 built it from revision A's
synthesized netlist of a17 in the shorter outline (die 308.34 x 146.88 um,
core 304.02 x 142.56 um, `die_area_um2` 45,289, derived in the plan's
"Core size" from a17's routed areas), through the tree, the global and
detailed route, the three ECO rounds, GDS and views, in 4 h 55 min at 12
threads (`runs/b01_first_pass.rst`). Its global route was better than
revision A's (setup -76.04 ps against -126.70 ps, hold -42.58 against
-69.99 ps), but the routed ECO ended at -4.98 ps. `signoff run
signoff/nantucket_b.toml` on it ended in **SIGNOFF FAIL**, 27 passed, with
two misses: setup in func at SS, **-4.98 ps** on 3 of 19,598 endpoints
(`control.record.append_line[1]` to `control.record.queue[7]`), and the
clock slew at TT, **130.72 ps** against 60 on 4 clock pins
(`compare.beat_data[87]`) (`runs/b01_signoff.txt`). Everything else passed,
among it equiv (B's final netlist against A's synthesized netlist), the
`[frozen]` table (ports, and the pins of the west, east and south edges
against a17's final database), drc, lvs, IR drop (1.16%), port skew (40.9
ps against 50) and the outline goal. The own checks passed on b01
(utilization 54.97%, scan flush through 16 chains and 9,033 flops,
four-state simulation, SLVT 10.41%), and so did the pin comparison of B's
final pin file with A's (`scripts/compare_pins.py`). b01 was built at
72b0f8c; the commits after it add the revision B make targets' sign-off
and check plumbing, records and settings that b01 did not use. Three tries
at the tree and the scan order, judged at the global route, were not adopted
(`runs/b02_tree_move.rst`, `runs/b03_gate_clones.rst`,
`runs/b04_scan_branches.rst`). `make signoff` now builds and signs off both
levels (A and B side by side, their detailed routes taking turns), but has
not been run end to end.

Figures name the run that made them; the run table is `runs/index.rst`.

**RTL freeze.** The RTL is frozen at commit 7412038 (`rtl/` and the file list
in `design.json`, `HASH_POSITIONS` = 3). Later commits changed the bench, the
documents, the flow and the sign-off configuration only. From here on an RTL
change needs a reason from a report, a review or a failing test.

| target (the specification's) | revision A: measured | revision B: measured | state |
|---|---|---|---|
| 32 bytes per cycle, sustained, with an epoch swap | 32.000 (bench `test=workload`, 9756298; sign-off bench of a17) | 32 (sign-off bench of b01) | met in RTL simulation |
| latency at most 16 cycles, identical for every beat | 12, spread 0 (sign-off of a17) | 12, spread 0 (sign-off of b01) | met in RTL simulation |
| about 50,000 placed cells | 50,533 at synthesis; 45,738 cells and 69,223 instances placed and routed (a17) | the same netlist; 45,738 cells, 68,784 instances (b01) | met |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | +19.5 ps (func); output setup +41.4 ps (sign-off of a17) | **-4.98 ps** (func, 3 endpoints); output setup +45.8 ps (sign-off of b01) | A met; B missed |
| hold at SS, TT and FF, 8 ps uncertainty | +11.8 / +13.9 / +3.1 ps (sign-off of a17) | +15.7 / +13.1 / +3.3 ps (sign-off of b01) | met |
| utilization 50% (A), 55% (B) | 51.67% routed (a17) | 54.97% routed (b01) | met |
| SLVT at most 28% of cells | 9.86% (a17) | 10.41% (b01) | met |
| static IR drop 3% per rail | 1.17% (sign-off of a17) | 1.16% (sign-off of b01) | met |
| port budgets and skew at port registers | port skew 27.1 ps against 50 (sign-off of a17) | 40.9 ps against 50 (sign-off of b01) | met |
| DRC and LVS | passed; 0 router violations (sign-off of a17) | passed; 0 router violations (sign-off of b01) | met |
| clock and signal slew | clock pins within 60 ps at TT (35.6 ps); electrical passed (sign-off of a17) | **130.72 ps** on 4 clock pins at TT; electrical passed (sign-off of b01) | A met; B missed |
| B: logic equal to A's, pins of three edges unchanged | not applicable | equiv and `[frozen]` passed; pin comparison passed (b01) | met |
| mutants and coverage | passed (sign-off of a17) | passed (sign-off of b01) | met |

The cell count: synthesis gives 50,533 cells (sign-off's `synth_cells`);
sign-off's size check counts 45,738 cells in each routed netlist, and the
databases hold 69,223 (A) and 68,784 (B) instances with the tree stage's hold
buffers (8,881 in b01), the clock trees (2,391 buffers for `clk` in b01) and
the taps. Figures name their runs: a17 at 817dd51 (flow of 94e432f), b01 at
72b0f8c.

The flow ends with a routed ECO (`flow/scripts/eco.tcl`, `make eco`) in three
rounds, each on the one before's result and its extraction. Each round, on
the extracted routed wires, first repairs slew and capacitance with the nets
that it changes estimated from their global routes, so that it sees the
detours of nets that cross the macro row (a change made after a10), then
edits the clock tree (`flow/scripts/eco_clock.tcl`, since a10): a clock net
whose sinks see more than the slew bound gets a repeater for those sinks,
above the macro row where a macro lies between them and the driver, and a
leaf whose port registers come more than 20 ps before their clock's mean
latency gets delay buffers ahead of its driver. A leaf without port registers
whose worst capture has less than 30 ps of setup slack gets delay buffers
ahead of its driver too (useful skew, since 3e9535b), enough to bring that
capture to 30 ps, as far as every path that the leaf launches keeps 30 ps and
its data inputs keep 10 ps of hold at the fast corner (since 6ec3c40; a12's
round delayed only leaves with misses, by 15 ps, and did not weigh hold). It
then repairs setup (with 30 ps to spare) and hold (10 ps), places only the
changed cells, and writes the patch. The route runs in a session of its own
(`flow/scripts/eco_route.tcl`) and routes every signal net again, while the
clock nets that the edits left alone keep their routed wires. With
`ECO_REROUTE_ATTEMPTS` above 1 it can instead route only the nets of changed
cells, the edited clock nets and the nets of the cells that abut a changed
cell, restarting with more nets unrouted when the router stops on a pin
without an access point (DRT-1231), and routing every signal net in the last
attempt or after a route that left violations. In run a15 it saved no time and stopped on DRT-1231 after 1 h
17 min, so the flow does not use it. Each round's database and extraction
are kept, so a stopped build goes on from the last finished round. A net whose global route misses one of its pins is
left out of the slew repair and named in the round's report. A round without
violations, slew repair or clock edits passes its database unchanged. A guard
stops a round when a route of every signal net leaves more violations than the
full route did; it was seen to stop a route of every signal net cut short
after the router's first iteration (51 violations, FLW-0963;
`runs/eco_guard.txt`), in a test on a second design that is no longer in the
tree, so no test in CI exercises the guard now. The tree stage moves tree buffers onto their loads and
splits only leaf nets (a09): on one placement that put 94.4% of the register
clock pins within 30 ps of their clock's mean, against 59.5% with a08's flow
(`make clock-leaves`, `runs/a09_tree.rst`); some of those moves put a tree
buffer across a macro pair from its loads, which the ECO's repeaters now
correct after the route (`runs/a10_eco.rst`).

The project's own checks all passed in a17's own step (`make check-own` in
the make signoff), on that run's final database and netlist: the four-state
simulation of the RTL and of the routed netlist (657 cycles, no unknown
control output), the scan flush through every chain of the routed netlist (16
chains, 9,033 flops), utilization (51.67%), the SLVT share (9.86%) and the
clock-tree figures. The clock-tree script reads
placement parasitics, not the extracted ones. Both revisions are flat, so flat
timing across a hierarchy does not apply to them.

CI: a dry run of `.ci/run` in a fresh clone of 08f70f3 with an empty HOME,
pinned to two cores beside revision B's routed ECO, passed all seven steps in
28 min 24 s, revision B's early and floorplan checks among them (the ECO
guard's test on a second design has left CI). Earlier: the project's CI run at 25c7f49 failed in its pytest step, since the
`python3` on its PATH had no pytest (`.ci/run` had installed the
distribution's `python3-pytest`, which only the system Python sees). `.ci/run`
now runs the tests on the PATH's Python if it has pytest or pip can add it,
and on the system Python with `python3-pytest` otherwise (c51b881). A dry run
of `.ci/run` in a fresh clone of c51b881 with an empty HOME passed all six
steps in 31 min 3 s on eight cores; there pip added pytest to the PATH's
Python. A second, in a fresh clone of cf4fd59 (a12's records), passed all six
in 29 min 55 s on eight cores with the machine otherwise idle. An earlier dry
run of a000f4c on a newly installed machine passed in 39 min 5 s on three
cores, and one of 95274db in 17 min 17 s with the machine to itself. The ECO
guard test passed again on the settings of 6ec3c40 (8 min 22 s, two threads),
and a dry run of `.ci/run` in a fresh clone of 9602304 (a13's records) with an
empty HOME passed all six steps in 37 min 31 s on eight cores, beside a drc
run and the start of a `make signoff` on the other seven. With the round's
route of the changed nets, the guard test passed at f352e4e in 7 min 28 s on
two threads, and a dry run of `.ci/run` in a fresh clone of d50001a with an
empty HOME passed all six steps in 38 min 20 s on three cores, beside a
detailed route on the other twelve.

### Open items

- Revision B misses two sign-off items in run b01: setup -4.98 ps on three
  record-queue endpoints, and 130.72 ps of clock slew at TT on four clock pins
  (limit 60). The routed ECO's clock slew bound is Liberty's 320 ps less 10
  ps at the slow corner (`ECO_CLOCK_SLEW_LIMIT`), not sign-off's 60 ps at TT,
  so its clock edits left that net alone; and each round's new route of every
  signal net moved the repaired slack by 35 to 97 ps in b01 (+20.47 to
  -76.47 ps in the first round). A probe of a fourth round with the bound at
  100 ps at the slow corner and the changed-net route (b05,
  `runs/b05_eco_round4.rst`) put repeaters on 25 clock nets, needed 418 hold
  cells, and its route stopped on DRT-1231 after 35 min, without a result. The next step for B is a round that repairs
  both, then `make signoff` from a clean checkout for both levels.
- `make signoff` for both levels (A and B side by side, each on half the
  cores, with their detailed routes taking turns through a lock file) has not
  run end to end; its parts ran separately (a17 for A; b01 for B through
  `make LEVEL=b gds views`, then sign-off, own checks and the pin comparison
  by hand on its results). `runs/signoff.csv` holds revision A's rows from a
  whole sign-off of a17's database with `--record`; revision B has no rows,
  since no B run has passed.
- Revision B's `[frozen]` table keeps ports and the pins of the three kept
  edges but not the logic: the frozen check counts every register whose scan
  input moved as changed (9,049 registers when a17's final database was
  compared with its own globally placed one), and B stitches its chains again
  by location, the scan order being free. Equivalence (equiv) proves B's final
  netlist equal to A's synthesized netlist instead.
- Clock insertion delay (`runs/b02_tree_move.rst`): one stage gate drives
  4,672 registers, its branch sets the target, and the other branches,
  the ungated registers among them, are padded to it (in b01 about 330 ps of
  balancing delay ahead of the ungated registers, mean register latency 627
  ps at global route). Keeping tree buffers between their loads (b02) took 86
  ps off it but worsened the global route's hold misses and setup; cloning the
  gate (b03) made the balance script oscillate. The balance script also
  leaves cells that reach no clock pin when it feeds a gate from higher up (11
  in b01, 48 in b02).
- Scan hops between clock branches cause the global-route stage's hold misses
  (RSZ-0064 in a09 to a17 and b01): ordering the chains by clock branch
  (`SCAN_ORDER=branch`, b04) removed them but that run's global route read
  -288.81 ps on one detoured net of a repair buffer; not yet adopted.

- A `make signoff` takes hours. a17's took 5 h 7 min at 12 threads on this
  machine; on a15's machine the same flow ran about 2.6 times as slowly
  (detailed route's first iteration 27 min 57 s against 10 min 41 s), and a
  clean run there would have taken about thirteen hours (a15: global-route
  stage 1 h 15 min, detailed route 1 h 58 min, each ECO round about 2 h 40
  min), more than a working session. `make signoff KEEP_BUILD=1` goes on from
  the stages already built, as run a15 did over two sessions without reaching
  its end (`runs/a15_clean.rst`).
- The route of the changed nets alone (since 33782ce, now off) saved no time
  in a15's first round: with 12,246 of about 70,000 nets to route, the
  router's first iteration took 31 min 39 s and left 34,151 violations, and
  the second 40 min 35 s (3,686), against 27 min 57 s (29,293) and 36 min 10
  s (5,250) for the full route of the same block. Early in the third it
  stopped on an untouched scan pin without an access point (DRT-1231). Most
  of the full route's first-iteration violations lie on M2 (16,819 of 29,293)
  and M3 (6,923); a global-route adjustment that moves demand off M2 has not
  been tried.
- The ECO's port balance counts the registers on `scan_in` and `scan_out`
  paths since 093c399, which the functional mode's SDC gives budgets; before
  it the ECO found 599 port registers of `clk` against sign-off's 622, and
  missed sign-off's worst, `control.record.header_pending`, 46.1 ps early in
  a13 against a limit of 50. A probe with the new setting on a12's final
  database found sign-off's 622 and its worst, and so did the fourth round
  that run a14 began on a13 (it delayed three leaves); no round with it has
  run to its end.
- Margins at sign-off are thin: in a17, setup +19.5 ps at SS and hold +3.1
  ps at FF (`data_to_hash.d[119]` to `control.sample_data[119]`); port skew
  is 27.1 ps against 50. Each new detailed route of every data net moves the
  repaired slack: in a17's second round from +30.7 ps on the repair's
  estimate to +13.3 ps after the route (hold +10.0 to +3.4 ps), in its third
  from +33.6 to +11.3 ps (hold +6.8 ps, RSZ-0064, to +3.1 ps), on the flow's
  report, and in a12 and a13 by 20 to 30 ps (+15.2 to -15.2 ps; +30.1 to
  +10.5 ps).
  Whether a route of the changed nets alone would hold them better was not
  measured: run a14 was stopped 40% into the router's first iteration, and
  a15's first round stopped on DRT-1231.
- ASAP7's delay cells in the tree stage's hold repair (run a16,
  `runs/a16_hold_cells.rst`) put in 5,074 HB4xp67 cells where the flow puts
  9,954 BUFx2, but left the global route's demand as it was (20.68% against
  20.74%, 12 extra iterations in both). What they do to timing after the
  global-route stage's repair and to the detailed route was not measured;
  the flow keeps BUFx2.
- The route session's step to a route of every signal net after a route of the
  changed nets that left violations, its restart after DRT-1231 (which ran
  once in a15) and its guard (FLW-0963) are exercised by no test now: the
  guard's test ran on a second design and has left the tree
  (`runs/eco_guard.txt` keeps its record).
- Sign-off's drc runs the deck on a draw of 100 of the die's 496 windows.
  a13 passed on the default draw and on `--seed 2`, `3` and `4`
  (`runs/a13_signoff.txt`), a17 on the default draw; the draws may overlap,
  and windows outside them have not been judged.
- The record queue's paths are deep: in a timing report on a11's placed
  database (ideal clocks, placement estimate) the worst,
  `control.record.append_line[1]` to `control.record.queue[15]`, passes 17
  cells, 13 of them logic, and missed by 0.24 ps before the tree. Their
  setup is met by useful skew on the queue's 512 registers (a12 and a13
  delayed 52 of its 54 leaves), which the port budgets allow only
  because the queue has no port register. A placement that keeps the queue's
  logic together has not been tried.
- Slew limit on data nets: met in a11's first ECO round, a12 and a13 (no pin
  over 0.32 ns at any corner), after a10 had 27 pins over on the `scan_en`
  buffer tree. A net whose global route misses a pin is left out of the
  repair: 38 nets in a13's round, of which none was over the limit at
  sign-off; nothing stops that from happening on another route.
- The tree stage's move of tree buffers onto their loads can put a buffer
  across a macro pair from some of its loads (`runs/a09_tree.rst`); the ECO's
  repeaters correct the slew that follows, after the route, and shift those
  registers' clocks (in a global-route estimate on a09's final database, the
  record buffer's slot 1 by about 150 ps earlier). The move itself does not
  yet weigh macros.
- Hold repair at global route stopped with RSZ-0064 in a09 and left -70.0 ps
  on a scan hop between the record buffer's slots; the routed ECO met it.
  a09's tree needed 9,954 hold buffers after the tree against a08's 6,998.
- The routed ECO's incremental global route leaves overflow to the detailed
  router and the guard; its size is not reported.
- The outline (die 308.34 x 156.33 um, core 304.02 x 152.01 um,
  `die_area_um2` 48,203) gave 51.41% routed utilization in a08, 51.55% in
  a09, 51.48% in a10, 51.57% in a12, 51.61% in a13 and 51.67% in a17, and
  stays.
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
| `flow/` | Tcl on the installed OpenROAD flow scripts: setup, floorplan, pins, grid, scan, placement, clock trees, routing, the routed ECO and the hand-off views; `flow/nantucket_b/config.mk` holds revision B's few settings of its own |
| `scripts/` | the project's own checks of the placed and routed design, and the pin comparison of the two revisions |
| `signoff/` | sign-off configuration of both revisions, their shared part, and the specification's locked limits |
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
    make LEVEL=b early
    make LEVEL=b check-floorplan
    python3 -m pytest -q tests

`make gds` builds revision A (`make LEVEL=b gds` revision B, from revision
A's synthesized netlist, under `build/nantucket_b`) from the RTL to GDS, saving a database after each
stage under `build/nantucket` (the last before the final report is the routed
ECO, `make eco`); a stage is rebuilt when the content of its
inputs changes. `make views` writes the hand-off views (netlist without
physical-only cells, stand-alone SDC, LEF abstract, pin file, and Liberty and
SPEF for the slow and fast corners, GDS) into each level's `views/`, and
`make compare-pins` compares the two levels' pin files. `make signoff`
rebuilds both levels, runs both sign-off configurations
(`signoff/nantucket.toml`, `signoff/nantucket_b.toml`), both levels' own
checks and the pin comparison (`RECORD=1` renews `runs/signoff.csv`). `build/` is not committed.
`make own-checks` runs the project's own checks on the final database and
netlist, or on those that `OWN_ODB` and `OWN_NETLIST` name, and builds nothing
(`make check-own` builds the final database first); a missing input fails.
`make clock-leaves` reports every register's clock arrival against its
clock's mean on a tree database (4_1_cts.odb by default, `CLOCK_ODB=` for
another).
