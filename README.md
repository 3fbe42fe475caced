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

![Routed revision A, run a10](runs/a10_routed.png)

## Status

The block is **not signed off**, and revision B has not been started. The
latest whole sign-off run is a10's. a10 took a09's routed database (placement, tree, global and
detailed route of a09) through the present routed ECO: clock edits that
correct port-register skew and clock slew on the routed wires, and a second
ECO round (commits 6979c2e and f173386), then the final report, GDS, a whole
sign-off run in both modes at every corner and the project's own checks
(`runs/a10_eco.rst`, `runs/a10_signoff.txt`). It was built stage by stage in
a build folder of its own, each ECO round started by hand with the `make eco`
recipe's commands, not by `make signoff` from a clean checkout. A `make
signoff` from a clean checkout of 759164f was started and stopped in its
global-route stage, to give the machine to a10's second round; it proved
nothing. The last `make signoff` from a clean checkout is a08's (db5401b).

Run a11 took the present flow, with the ECO's slew repair on the global
route's estimate (e4c3832), from a clean checkout of 0e8922d through
synthesis, placement, the trees, global and detailed route (no overflow, no
violation) and the first ECO round (`runs/a11_clean.rst`). Its second ECO
round was stopped at its start, since it could not end in the time left, so
the final report, GDS and sign-off ran on the first round's database: not the
flow's full result, and only the slack, electrical and clocks groups of
sign-off (`runs/a11_signoff.txt`). There clocks passed, no pin is over the
slew limit (a10: 27), setup at SS is -25.3 ps on 37 endpoints, again the record buffer's
queue, and hold at FF misses by 10.3 ps on 6 scan hops, which the second round
is there to repair. The table below gives a10's whole sign-off run.

a10's whole sign-off run, against a09's pending list, ended SIGNOFF FAIL
with 26 checks passed, among them drc, lvs, routing, crossings, equiv, rtl,
gatesim, ir, power, record, coverage and mutants: clocks failed only because
nothing fails under a09's port-skew row any more, and slack and electrical
were open under rows whose figures no longer matched. A third whole run,
against `signoff/pending` brought up to a10's two misses, ended **SIGNOFF
OPEN**: 27 checks passed, clocks, lock and record among them, and slack and
electrical are open with every miss listed (`runs/a10_signoff.txt`). Figures name the run that made them; the run table
is `runs/index.rst`.

Against a09 (SIGNOFF OPEN with 26 checks passed), a10 met port skew (44.9
ps against 50; a09: 68.7) and the slew limit on clock pins (a09: seven split
buffer inputs at up to 508 ps), kept hold met (+1.2 ps worst) and output
setup met, and cut the setup misses at SS from 78 to 40 endpoints, but the
worst went from -16.7 to -26.1 ps, again in the record buffer's queue. It
brought a new miss: 27 data pins over the 0.32 ns slew limit at SS (3 at TT,
2 at FF), the worst at 512 ps on the `scan_en` buffer tree. The ECO repairs
from a placement estimate of the nets that it changes wherever it cannot use
the global route's (after clock edits and in its second round), and that
estimate fell short on these long nets.

**RTL freeze.** The RTL is frozen at commit 7412038 (`rtl/` and the file list
in `design.json`, `HASH_POSITIONS` = 3). Later commits changed the bench, the
documents, the flow and the sign-off configuration only. From here on an RTL
change needs a reason from a report, a review or a failing test.

| target (the specification's) | measured | run, commit | state |
|---|---|---|---|
| 32 bytes per cycle, sustained, with an epoch swap | 32.000 | bench `test=workload`, 9756298; sign-off bench of a10 | met in RTL simulation |
| latency at most 16 cycles, identical for every beat | 12, spread 0 | sign-off bench of a10 | met in RTL simulation |
| about 50,000 placed cells | 50,533 cells at synthesis (sign-off figure) | a08, db5401b | met |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | -26.1 ps, 40 of 19,598 endpoints, the record buffer's queue; output setup met | sign-off of a10 | open |
| hold at SS, TT and FF, 8 ps uncertainty | +1.2 ps worst | sign-off of a10 | met |
| utilization 50% (revision A) | 51.48% routed (`scripts/utilization.py`) | a10 | met |
| SLVT at most 28% of cells | 10.87% (7,422 of 68,267 cells) | a10, `scripts/vt_share.py` | met |
| static IR drop 3% per rail | ir passed | sign-off of a10 | met |
| port budgets and skew at port registers | port skew 44.9 ps against 50 | sign-off of a10 | met |
| DRC and LVS | drc and lvs passed; 0 router violations | sign-off of a10 | met |
| clock and signal slew | clock pins within 60 ps at TT (36.5 ps); no clock pin over 0.32 ns; 27 data pins over 0.32 ns at SS, the `scan_en` buffer tree (512 ps worst) | sign-off of a10 | met (clock pins), open (slew limit) |
| mutants and coverage | mutants and coverage passed | sign-off of a10 | met |

The flow ends with a routed ECO (`flow/scripts/eco.tcl`, `make eco`) in two
rounds, the second on the first's result and its extraction. Each round, on
the extracted routed wires, first repairs slew and capacitance with the nets
that it changes estimated from their global routes, so that it sees the
detours of nets that cross the macro row (a change made after a10, see the
open items), then edits the clock tree (`flow/scripts/eco_clock.tcl`, since a10):
a clock net whose sinks see more than the slew bound gets a repeater for
those sinks, above the macro row where a macro lies between them and the
driver, and a leaf whose port registers come more than 20 ps before their
clock's mean latency gets delay buffers ahead of its driver. It then repairs
setup (with 30 ps to spare) and hold, places only the changed cells, routes
every data net and every edited clock net again while the other clock nets
keep their routed wires, and refills. A net whose global route misses one of
its pins is left out of the slew repair and named in the round's report. A
round without violations, slew repair or clock edits passes its database
unchanged. A guard stops
a round when its new route leaves more violations than the full route did;
`make eco-guard-test`, in CI, sees that guard pass a full reroute of ORFS's gcd
example and stop one cut short after the router's first iteration (69
violations, FLW-0963; `runs/eco_guard.txt`). The tree stage moves tree buffers
onto their loads and splits only leaf nets (a09): on one placement that put
94.4% of the register clock pins within 30 ps of their clock's mean, against
59.5% with a08's flow (`make clock-leaves`, `runs/a09_tree.rst`); some of
those moves put a tree buffer across a macro pair from its loads, which the
ECO's repeaters now correct after the route (`runs/a10_eco.rst`).

The project's own checks all passed on a10's routed database, each script
run on a10's final database and netlist: the four-state simulation of the RTL
and of the routed netlist (657 cycles, no unknown control output), the scan
flush through every chain of the routed netlist (16 chains, 9,033 flops),
utilization (51.48%), the SLVT share (10.87%) and the clock-tree figures. The
clock-tree script reads placement parasitics, not the extracted ones.
Revision A is flat, so flat timing across a hierarchy does not apply to it. A
dry run of `.ci/run` in a fresh clone of a000f4c with an empty HOME, on a
newly installed machine, passed all six steps in 39 min 5 s, held to three
cores beside a11's placement and tree (at 95274db, with the machine to itself,
in 17 min 17 s). On that machine, at 0e8922d, its pip install of pytest was
refused by the system Python, so `.ci/run` installs the distribution's
`python3-pytest`; where `python3` on the PATH is another Python without
pytest, `.ci/run` adds pytest to it with pip, and runs the tests on the system
Python only if that fails.

### Open items

- Setup in the record buffer's queue: -26.1 ps at SS, 40 endpoints (sign-off
  of a10), worst `flow.stall_q` to `control.record.queue[186]`. The ECO's
  second round repaired it to +30.2 ps on its estimate, and its new detailed
  route of every data net lost the rest; each such route moves the worst
  paths by some tens of ps. The paths were -106.9 ps at the end of a09's
  global-route stage; a placement that keeps the queue's logic together has
  not been tried. Two causes stand in the reports. The launching register of
  a10's worst path, `flow.stall_q`, hangs on a leaf that the ECO's port-skew
  edit delayed by three buffers (64.7 ps at SS, `runs/a10_worst_paths.txt`):
  the edit delays every register on a leaf whose port registers are early,
  not only those. And the paths are deep: in a timing report on a11's placed
  database (ideal clocks, placement estimate) the worst queue path,
  `control.record.append_line[1]` to `control.record.queue[15]`, passes 17
  cells, 13 of them logic (the slot select, the byte placement by the count
  and the merge), and missed by 0.24 ps before the tree. The record buffer's
  cells spread over half the core (x 139 to 292 um, y 2 to 143 um).
- Slew limit on data nets: 27 pins over 0.32 ns at SS (3 at TT, 2 at FF), the
  worst `place11663/A` at 512 ps on the `scan_en` buffer tree (sign-off of
  a10). a10's ECO repaired slew on a placement estimate of the nets that it
  changed, which knows nothing of detours: nets that cross the macro row ran
  four to six times their pins' box in the global route (a two-pin net of the
  `scan_en` tree, 38 um apart, had 240 um of guides), and a09's ECO, which
  had estimated from the global route, had put repeaters on them. The ECO now
  repairs slew on the global route's estimate before its clock edits in every
  round. On a09's routed database its first round found 153 nets over the
  bound and added 280 buffers, and on the new global route of the changed
  nets, with the extraction on the others, no pin was over the bound; on
  a10's first-round result, 25 nets whose global route missed a pin were left
  out of the repair. In a11, whose first ECO round repaired 153 nets with 280
  buffers on its own route and routed them, sign-off found no pin over the
  limit at any corner; a whole run of the flow with both rounds, and a
  round-2 input with nets left out, have not been signed off yet. The
  flow-only `scan_en` paths to the east output register's scan-enable pins
  (-95.7 ps in a10's own report) have the same cause.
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
- a09 and a10 were built stage by stage; `make signoff` from a clean
  checkout of the present flow has not been run to its end. a11 runs its
  steps from a clean checkout of 0e8922d (`runs/a11_clean.rst`): its detailed
  route took 2 h 3 min and its global-route stage 1 h 24 min at 12 threads,
  and the first ECO round 2 h 17 min, so that the whole run takes about ten
  hours on this machine.
- The outline (die 308.34 x 156.33 um, core 304.02 x 152.01 um,
  `die_area_um2` 48,203) gave 51.41% routed utilization in a08, 51.55% in
  a09 and 51.48% in a10, and stays.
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
