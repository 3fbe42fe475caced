Run b08: the SLVT swap stage on b07, and revision B's sign-off
==============================================================

The question
------------

Run b07 left revision B 4.91 ps short of setup on one endpoint of the record
queue after its fourth ECO round, with every other sign-off item passing. The
repair of that round had fixed the path on its estimate, and the new route
undid it. A cell swapped for its SLVT twin keeps its footprint and pins, so no
wire changes and the extraction still holds. Commit 23b4607 adds such a
swap as a stage after the last round (``flow/scripts/eco_vt.tcl``). b08 asks
whether it closes revision B.

What was run
------------

b07's final ECO database (``6_1_fill.odb``, its ``.sdc`` and extraction)
copied into a separate build folder as ``6_0_eco_4``; the swap stage on it
from the working checkout (the script as committed in 23b4607), with
``ECO_VT_SETUP_MARGIN=5``, ``ECO_VT_HOLD_FLOOR=3`` and ``ECO_VT_MAX_SWAPS=40``
(the values that 23b4607 sets in ``config.mk``), at four threads; then the
final report, GDS and views as ``make`` runs them, at six threads. Sign-off:
``signoff run signoff/nantucket_b.toml -D build=<b08's build> -D
a_build=<a17's build> -j 7 --record`` from the working checkout at 23b4607
(``b08_signoff.txt``). Own checks: ``make LEVEL=b own-checks -k
BUILD=<b08's build>``. Pin comparison: ``scripts/compare_pins.py`` on the pin
file written from a17's final database by ``make pins`` and b08's view pin
file.

Two drafts of the script ran before on the same input and are not results:
the first took the first path group's path rather than the worst path and
swapped nine cells on an input path without changing the worst slack; the
second followed the path by its start point, which returns the same point
again, and looped until a 30-minute time-out stopped it.

Figures
-------

* swap stage: eight cells swapped to SLVT, each on the worst path of its
  turn (three OA33x2, two OR3x1, one AO33x2, one AO222x2, one AO32x1, all
  RVT before); worst setup at SS -4.91, -0.20, +1.00, +1.30, +2.75, +3.94,
  +3.96, +4.60 and +6.58 ps after each swap; worst hold at FF +7.26 ps
  throughout, so no swap was undone (the undo is not exercised by this
  run). 1 min 20 s.
* final report: setup **+6.58 ps**, hold **+7.26 ps** at FF.
* own checks, all passed: four-state simulation of the RTL and of the routed
  netlist; scan flush through 16 chains and 9,033 flops (485 to 570 flops a
  chain); utilization 54.97%; SLVT 10.42% of 68,819 cells; clock trees:
  ``clk`` 8,564 sinks, 2,409 tree buffers, insertion 473.9 to 700.0 ps at SS
  and 275.4 to 410.2 ps at FF (placement parasitics).
* pin comparison: PASS; 259 west, 347 east, 38 south, 98 north and 2 supply
  pins compared, B's north edge at y 146.88 um.
* ``make cell-count``: 75,289 placed instances besides fillers: 45,790
  logic, 15,149 hold buffers, 6,456 taps, 4,643 repair and 728 port buffers,
  2,509 clock-tree cells, 14 macros.

Sign-off: **SIGNOFF PASS**, 29 passed; not applicable: antenna, rebuilt, levels,
faults, record (its figures were written to ``runs/signoff.csv``). Lock
passed.

* setup func SS: **+6.58 ps** (``control.record.append_line[1]`` to
  ``control.record.queue[144]``, ``b08_worst_paths.txt``); output setup
  +47.4 ps; shift +5.18 ns.
* hold: +16.1 ps at SS, +13.2 ps at TT, **+8.8 ps** at FF.
* clock slew at TT: 35.44 ps (limit 60).
* port skew: 40.71 ps for ``clk`` at SS (limit 50; ``east.slot[340]``,
  mean 584.3 ps), 10.5 ps for ``ring_clk``.
* IR drop: 1.14% on VDD, 1.16% on VSS (limit 3%).
* die area 45,289 um2 (goal 44,900 to 45,400), core 43,341 um2, cell area
  8,890.3 um2, wire 671,659 um, power 113.86 mW.
* equiv (B's final netlist against A's synthesized netlist), frozen (ports
  and the pins of the three kept edges against a17's final database), drc,
  lvs, gatesim, rtl, mutants, coverage, bench, electrical, routing and goals
  passed.

Pictures: the layout is b07's (``b07_routed.png``), since a swap moves no
cell and no wire; the placement and global route are b01's.
