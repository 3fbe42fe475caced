Run b07: revision B's fourth ECO round with the clock pin rule on flops only
============================================================================

The question
------------

Run b06's fourth round closed setup and the clock slew, but its new clock pin
slew rule had also put a repeater ahead of the clock gate of 4,672
registers, which moved the clock's mean latency 12 ps earlier and left one
port register 54.4 ps after it. Commit 2353163 limits the rule to flops and
latches. b07 repeats the fourth round with it.

What was run
------------

As b06: b01's third-round result copied as ``6_0_eco_3``, the fourth round
from a clone of 2353163 at 12 threads, its route taking the route lock of the
``make signoff`` that ran beside it (ab01), then final report, GDS and views.
Sign-off: ``signoff run signoff/nantucket_b.toml -D build=<b07's build> -D
a_build=<a17's build> -j 5`` from the working checkout at c1baea4, without
``--record`` (``b07_signoff.txt``).

Figures
-------

* clock edits: the rule found only the leaf of b01's miss (four pins up to
  133.5 ps at the slow corner; the worst other register clock pin 46.4 ps)
  and put one repeater at their centre; one delay buffer for port skew and
  16 for setup, 36 clock nets changed.
* repair: the setup repair found 45 endpoints under its 30 ps margin (worst
  -4.98 ps) and, on its estimate, brought the worst to +30.08 ps with three
  pin swaps alone; the hold repair added 8 buffers. In all 35 cells added,
  126 nets changed; 4 min 58 s from start to the patch.
* route of every signal net: 28,834 violations after the first iteration, 0
  at the end; the route session ran from 07:33 to 08:31.
* after the round (flow report): setup **-4.91 ps** (one endpoint), hold
  +7.26 ps at FF.

Sign-off: **SIGNOFF FAIL**, 28 passed; failed: slack and record.

* setup func SS: **-4.91 ps** on 1 of 19,598 endpoints,
  ``control.record.append_line[1]`` to ``control.record.queue[7]``
  (``b07_worst_paths.txt``); output setup +47.4 ps.
* hold: +16.1 ps at SS, +13.2 ps at TT, +8.8 ps at FF.
* clock slew at TT: 35.44 ps (limit 60), 0 of 9,037 pins over.
* port skew of ``clk``: 40.71 ps at SS (``east.slot[340]``, mean 584.3 ps),
  ``ring_clk`` 10.5 ps.
* IR drop 1.14% (VDD), 1.16% (VSS); cell area 8,890.3 um2; wire 671,660 um;
  power 113.86 mW; die area 45,289 um2 within its goal. Everything else
  passed, among it equiv, frozen, drc, lvs, gatesim, mutants and goals.
* record: no row for revision B, since the run was made without
  ``--record``.

Reading the path
----------------

The launch register's clock passes nine BUFx12 delay buffers of the
register tree's balancing (``delaybuf_60_clk`` to ``delaybuf_68_clk``, 296 ps
from the clock pin to the last of them) and arrives at 645.2 ps at SS; the capture register, behind
two clock gates and two of the ECO's delay buffers, at 583.4 ps. The data
path takes 890 ps, through a chain of six repair buffers after the launch
and an OA211x2 that takes 118.4 ps. The repair's three pin swaps moved the
worst path from an NAND2/OA211 pair to a sibling OA211 with the same slack:
the repair's estimate of +30.08 ps after the swaps was 35 ps better than the
route gave, since the nets of swapped cells are estimated from placement
rather than from their extracted wires. The useful-skew edit could not
delay the capture leaf (``clknet_1_1__leaf__44963_``): its data inputs had
+15.1 ps of hold at FF, under one delay buffer's 12 ps plus the 10 ps margin.

Outcome
-------

Clock slew and port skew now pass; setup misses by 4.91 ps on one endpoint.
A fifth round would repair on the same estimate. Not tried yet: a swap of
the path's cells to their SLVT twins on the routed database, which keeps
every wire and so keeps the extraction valid (a script for it was begun and
did not yet work), and moving the balancing delay off the register tree's
launch side (the plan's finding on the nine delay buffers).

Pictures: ``b07_routed.png`` (final). The placement and global route are
b01's (``b01_grt_placed.png``, ``b01_grt_congestion.png``).
