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

![Revision A, routed (run a19, the mended RTL)](runs/a19_routed_small.png)

## Targets and measured figures

Each figure names its run; the runs, their commits and records are in
`runs/index.rst`. The RTL changed at 95cac0f (two mends at the register ring,
see "Closed and open"). Both revisions of that RTL are signed off: revision A
by run a19 (sign-off at d71ded6) and revision B by run b09 (sign-off at
b89ffdb), each `signoff run ... --record` on the run's final database, whose
figures are the rows of `runs/signoff.csv`. Neither database comes from one
`make` at one commit (`runs/a19_b09_late_ports.rst`): a19 holds run a18's
stages through the third ECO round (95cac0f) and its SLVT and hold stages
(d71ded6); b09 holds stages through the detailed route (95cac0f), the first
ECO round (82cdc1b), rounds 2 to 4, which passed it unchanged, and the hold
stage (d71ded6), and the SLVT stage after it (b89ffdb).

| target (the specification's) | revision A (a19) | revision B (b09) | state |
|---|---|---|---|
| 32 bytes per cycle, sustained, with an epoch swap | 32 (sign-off bench of a19, at d71ded6) | 32 (sign-off bench of b09, at b89ffdb) | met in RTL simulation |
| latency at most 16 cycles, identical for every beat | 12, spread 0 | 12, spread 0 | met in RTL simulation |
| about 50,000 placed cells | synthesis 49,627 cells; placed 74,614 instances (fillers aside): 44,952 logic, 14,980 hold buffers, 6,736 taps, 4,755 repair and 727 port buffers, 2,450 clock tree, 14 macros (`make cell-count`) | A's synthesized netlist; placed 72,485 instances: 44,952 logic, 13,455 hold buffers, 6,456 taps, 4,508 repair and 726 port buffers, 2,374 clock tree, 14 macros | logic on plan; placed count over the first plan of about 57,400, corrected below |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | +34.4 ps (func); output setup +80.5 ps | +4.9 ps (func); output setup +111.3 ps | met |
| hold at SS, TT and FF, 8 ps uncertainty | +12.4 / +13.1 / +7.8 ps | +9.8 / +10.5 / +7.1 ps | met |
| utilization 50% (A), 55% (B) | 51.35% routed (own check) | 54.43% routed (own check) | met |
| outline (`die_area_um2` goal) | 48,202.8 um2 (goal 48,180 to 48,225) | 45,289 um2 (goal 44,900 to 45,400) | met |
| SLVT at most 28% of cells | 9.10% (own check) | 10.93% (own check) | met |
| static IR drop 3% per rail | 1.44% (VDD), 1.12% (VSS) | 1.12% (VDD), 1.14% (VSS) | met |
| port budgets and port skew at most 50 ps | 20.9 ps (FF; 19.3 at SS, 20.0 at TT) | 31.0 ps (SS; 24.4 at TT, 23.4 at FF) | met |
| clock pin slew at most 60 ps at TT; signal slew | 37.6 ps; electrical passed | 33.6 ps; electrical passed | met |
| DRC and LVS | passed (default draw of windows); 0 router violations | passed; 0 router violations | met |
| B: logic equal to A's, pins of three edges unchanged | not applicable | equiv (b09's final netlist against A's synthesized netlist) and `[frozen]` passed; pin comparison of a19's and b09's view pin files passed | met |
| mutants and coverage | passed (survivor 29, as before; coverage 3 of 3) | passed | met |

The cell count. The plan ("Core size" in the specification) counted about
50,000 cells and 7,400 hold buffers. Synthesis of the mended RTL gives 49,627
cells (sign-off's count of that netlist: 49,613; 50,533 before 95cac0f), and
the floorplan stage takes out synthesis's buffers, so a19's routed database
holds 44,952 logic cells, near the plan. The placed count is over the first
plan: the hold buffers are twice the estimate, and the taps (6,736 in A) were
not in it. The planned size is corrected in the specification to about 46,000
logic cells and 76,000 placed instances (a17's count), which a19's count
(44,952 and 74,614) is within 3% of. Sign-off's size check counts 44,897
cells in a19's and in b09's routed netlists.

## Closed and open

Closed:

- **Register ring mends (95cac0f, tests 2d0ca99).** A snapshot now copies the
  counters with the step that each registered at the last edge, so counters
  and epoch state come from one core cycle. The ring side now learns of a core
  reset from a reset synchronizer on `ring_clk` that asserts at once with
  `rst_n` (`core_reset_ring`, off the scan chains, under sign-off's reset
  crossing), so a ring write or counter read taken in the first ring cycles
  of a core reset is answered busy. The bench's `snapshot_phase` and
  `reset_core_ring` tests fail on the RTL before the mends and pass on it.
- **The RTL freeze was lifted for these two mends alone.** The RTL had been
  frozen at 7412038; it is now frozen at 95cac0f (`rtl/` and the file list in
  `design.json`, `HASH_POSITIONS` = 3).
- **Revision A of the mended RTL is signed off (run a19).** `signoff run
  signoff/nantucket.toml -D build=<a19's build> -j 3 --record` from the
  working checkout at d71ded6: **SIGNOFF PASS, 28 passed, lock passed**
  (`runs/a19_signoff.txt`, `runs/a19_worst_paths.txt`). Every own check
  passed on it: four-state simulation of the RTL and of the routed netlist
  (657 cycles, no unknown control output), scan flush (16 chains, 9,031 flops,
  none failed), utilization 51.35%, SLVT 9.10%, clock-tree figures.
- **Revision B of the mended RTL is signed off (run b09).** `signoff run
  signoff/nantucket_b.toml -D build=<b09's build> -D a_build=<a19's build> -j
  12 --record` from the working checkout at b89ffdb: **SIGNOFF PASS, 29
  passed, lock passed** (`runs/b09_signoff.txt`, `runs/b09_worst_paths.txt`),
  equiv against A's synthesized netlist among them. Every own check passed on
  it (scan flush 16 chains, 9,031 flops; utilization 54.43%; SLVT 10.93%), and
  the pin files of a19's and b09's views pass `make compare-pins`.
- **The ECO's port balance brings late port registers to the mean (d71ded6).**
  Run a18 (`runs/a18_mended_rtl.rst`) failed the port skew of `clk` at SS
  (54.8 ps against 50): the port balance delayed only early port registers,
  and three were 51 to 55 ps late. A late port register is now fed from the
  nearest net up its branch of the tree (never above its clock gate) with
  delay buffers at the register (`doc/flow.rst`, "Port balance"). The hold
  stage now also repairs slew, makes the clock edits other than the useful
  skew and repairs setup misses, and a round after the first whose input
  meets setup passes it unchanged.
- **The SLVT stage comes last (b89ffdb).** b09's first sign-off failed setup
  by 17.1 ps on `out_tready` to `out_tuser[4]`, through a hold cell that the
  hold stage had put on `out_tready` after the SLVT stage; the SLVT stage,
  which needs no route, now follows the hold stage.
- **The ECO's constraints (82cdc1b).** The rounds, the SLVT stage and the
  hold stage source the constraints again on the routed trees (`doc/flow.rst`,
  "Constraints in the ECO's sessions"), since the written SDC kept the port
  budgets' reference register chosen after the tree stage. Since b0d4f73 a
  stage that passes its database unchanged dates its copy, so a later `make`
  does not redo it.
- No layout of either revision was changed outside the flow: every ECO is a
  stage of `make` (the routed ECO's rounds, the hold stage and the SLVT
  stage), and no metal-only change or patch script exists.
- Revision A of the RTL before 95cac0f was signed off by run a17, one `make
  signoff NUM_CORES=12` in a fresh clone of 817dd51 (`runs/a17_clean.rst`),
  and revision B of that RTL by run b08 (`runs/b08_slvt_swap.rst`).

Open:

- **`make signoff` of both levels from a clean checkout has not run for the
  mended RTL.** Run ab02 began it in a clean clone of 0eea771 and was in
  revision A's detailed route when this page was last written, both global
  routes as in a19 and b09 (`runs/ab02_make_signoff.rst`); run ab01 had begun
  it for the RTL before 95cac0f (`runs/ab01_make_signoff.rst`). a19 and b09 were each
  built over sessions and commits (above). At b89ffdb and after, revision A's
  flow runs the hold stage before the SLVT stage, an order that has run on
  b09 only; a19 ran them the other way round (its SLVT stage swapped
  nothing). The late port registers' move has run once on each level.
- **Release 1.0 has not been made**: it needs one such run to end with SIGNOFF
  PASS at both levels, then `signoff run --release` on both configurations.
- Revision B's setup margin at sign-off is 4.9 ps (`out_tready` to
  `out_tkeep[26]`, through the hold stage's hold cell on `out_tready`), met
  by 23 SLVT swaps after the hold stage.
- The session that times each ECO stage's result again on the constraints
  sourced afresh (`flow/scripts/eco_report.tcl`, the `after` lines of a
  stage's report) was added after runs a19 and b09 and has been tried alone
  on b09's first-round database (+1.07 ps, where that round's route session
  had read +6.08 ps against the register chosen before its edits); no build
  has run it as a stage.
- The hold stage's route of the changed nets took 37 min in a19 and 41 min
  in b09; its restart after DRT-1231 and its last session's route of every
  net did not run.
- The SLVT swap stage's undo (a swap that takes hold below its floor) has
  not been exercised: no swap in b08 or b09 moved the fast corner's worst
  hold.

### Known weaknesses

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

- A `make signoff` takes hours. a17's took 5 h 7 min at 12 threads; on
  a18's machine revision A's detailed route took 55 min (a17: 43) and each
  ECO round's route of every signal net about 80 min (a17: 52), so that
  revision A alone takes about six and a half hours there, and both levels
  more than one working session. On a15's machine the same flow ran about
  2.6 times as slowly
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
  that run a14 began on a13 (it delayed three leaves); every run since a17
  has used it.
- Margins at sign-off are thin: in b09, setup +4.9 ps at SS and hold +7.1
  ps at FF; in a19, setup +34.4 ps at SS and hold +7.8 ps at FF; in a17,
  setup +19.5 ps at SS
  and hold +3.1 ps at FF (`data_to_hash.d[119]` to `control.sample_data[119]`); port skew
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

## Hand-off views

`make views` (`make LEVEL=b views` for revision B) writes each level's views
into its build folder's `views/`; they are built, not committed:

| file | content |
|---|---|
| `nantucket.gds` | the final layout |
| `nantucket.v` | the final netlist without physical-only cells |
| `nantucket.lef` | LEF abstract with the final outline and pins |
| `nantucket_slow.lib`, `nantucket_fast.lib` | timing models at SS and FF, each written in a session with only its own corner's Liberty loaded, from the functional constraints without the input driving cell |
| `nantucket_slow.spef`, `nantucket_fast.spef` | extracted parasitics; the kit has one set of extraction rules, so both carry the same values |
| `nantucket.sdc` | the functional constraints, written out so that they stand alone (no `source`); a fresh STA session reads them with the netlist, Liberty and SPEF and must find the writing session's worst slacks |
| `nantucket.pins` | every pin's name, direction, edge, layer, shape and position in um, sorted by edge and position |

`make compare-pins` compares the two levels' view pin files
(`scripts/compare_pins.py`): any difference of position, layer or shape on the
west, east and south edges fails, as does a ring pin whose x, layer or shape
differs or that does not lie on revision B's north edge. The integration notes
(`doc/integration.rst`) give both revisions' outlines, pin map, supplies, port
budgets, clock latency at the port registers, timing models, resets and scan.
The fakeram views are typical only, so every figure through a macro is an
estimate.

CI: a dry run of `.ci/run` in a fresh clone of 0eea771 (the flow of runs a19
and b09 with the stage order and report session after them) with an empty
HOME, pinned to three cores beside the start of run ab02, passed all seven
steps in 35 min 34 s, revision B's early and floorplan checks among them; one
of 12661e1 on seven cores had passed in 26 min 11 s. Earlier dry runs and
their times are in the history of this file.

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
| `doc/` | specification, interface, integration notes, flow notes and design review |
| `runs/` | run table and records |
| `tests/` | pytest cases for the model and the project's checks, and their inputs |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, ImageMagick (`convert`, only
for `make small-picture`), and the ASAP7 kit as installed under
`$FLOW_HOME/platforms/asap7`.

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
`make cell-count` counts the final database's instances by kind (logic, port,
repair and hold buffers, clock tree, taps, macros; `CELL_ODB=` for another),
and `make pictures` writes the routed picture and worst paths of a level's
final database. How the flow's stages and the routed ECO work is in
`doc/flow.rst`.
`make clock-leaves` reports every register's clock arrival against its
clock's mean on a tree database (4_1_cts.odb by default, `CLOCK_ODB=` for
another).
