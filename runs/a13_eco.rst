Run a13: a third round of the routed ECO, with useful skew to the setup margin
==============================================================================

Run a12 (``a12_eco.rst``) ended with setup at SS 15.2 ps short on 10 of the
record queue's endpoints and hold at FF 2.8 ps short on one scan hop into it.
a13 is a third ECO round on a12's result (its ``6_1_fill.odb``, copied as
``6_0_eco_2.odb`` into a build folder of its own, and its extraction), run
with the ECO of commit 6ec3c40 (``ECO_INPUT=6_0_eco_2 ECO_TAG=_3``,
``NUM_CORES=12``, from a worktree of that commit), then the final report and
GDS (``do-6_final.sdc do-6_report``, ``do-gds``), the pictures, the project's
own checks (``make own-checks`` with the build folder named) and two whole
sign-off runs (``signoff run signoff/nantucket.toml -D build=... -j 12
--record``, signoff 1.6d). As for a12, it is not a ``make signoff`` from a
clean checkout: a11 made the route and the first round (0e8922d), a12 the
second (99c1ef8), and each round ran with the ECO of its own commit.

What changed in the ECO
-----------------------

A probe on a12's final database and extraction read the record queue's gated
tree, 512 registers on 54 leaves: every leaf's launches had at least 170.9 ps
of setup slack, the data inputs at least 25.0 ps of hold, and the worst
captures ran from -15.2 to +52.7 ps. Seven of the leaves with misses at the
end were leaves that a12's round had not delayed, since it delayed only
leaves with misses at its decision and its new detailed route then took 30 ps
off the worst repaired path. The useful skew of ``flow/scripts/eco_clock.tcl``
now:

- delays every leaf whose worst capture is under ``ECO_USEFUL_SKEW_MARGIN``,
  raised from 15 to 30 ps, the setup repair's margin, by enough buffers to
  bring it to the margin;
- cuts the chain short where the launches would keep less than the margin,
  or where the leaf's data inputs would keep less than
  ``ECO_HOLD_SLACK_MARGIN`` of hold at the fast corner (12 ps a buffer,
  rounded up from the 11.0 to 11.3 ps that a probe read on a12's routed
  chains); scan inputs are left to the hold repair;

and ``ECO_HOLD_SLACK_MARGIN`` went from 5 to 10 ps, since a12's worst hold went
from +5.0 ps at its repair to -2.8 ps after its new route. The make recipe
now runs three rounds.

The round's report (``6_eco_3.rpt``)
------------------------------------

::

  before slow   setup   -15.16 ps  hold     4.94 ps
  before fast   setup   191.80 ps  hold    -2.77 ps
  (38 nets whose global route misses a pin left out of the slew repair:
   27 by EST-0026, 11 by RSZ-0074)
  clock clk: 599 port registers, mean latency 562.6 ps at slow, worst -18.9 ps
  clock ring_clk: 116 port registers, mean latency 240.7 ps at slow, worst -10.6 ps
  (48 leaves: 47 of the record queue's gated tree, two of them behind a
   gate inside it, and one of another gated tree; worst captures -15.2 to +29.4 ps, nine of them under 0; three
   chains cut short by data hold, none by launches)
  clock edits: 0 repeaters on 0 nets, 0 delay buffers ahead of 0 leaves,
    72 ahead of 48 leaves for setup, 86 clock nets changed
  247 cells added, 0 removed, 41 resized, 1464 nets changed
  reroute: 67552 nets unrouted (86 clock nets that the clock edits changed
    among them), 1533 clock nets keep their wires
  routing violations: 0 after the reroute, 0 after the full route
  after  slow   setup    10.50 ps  hold     8.46 ps
  after  fast   setup   195.02 ps  hold     1.11 ps

After the clock edits the setup repair started from -14.0 ps on 177
endpoints under its margin (worst ``compact.lane_token[0]``, outside the
queue) and ended at +30.1 ps with none under it (7 buffers, 44 resized, 16
pin swaps); the hold repair ended at +10.0 ps with 22 hold buffers. Of the
247 added cells, 72 are the clock delay buffers, 7 and 22 come from the setup
and hold repairs, and the other 146 from the slew and capacitance repair,
whose thirteen passes (twelve stopped by RSZ-0074 and restarted with the net
left out) keep the buffers that they have added. The same count on a12's
round gives 59 from that repair, where ``a12_eco.rst`` named only its last
pass's 8. The detailed route took 2 h 20 min 8 s at 12 threads (8,408 s,
peak 34.3 GB), from 23,902 violations after its iteration 0 to none after iteration 6.
The new route took 19.6 ps off the repaired setup (+30.1 to +10.5 ps) and
8.9 ps off the repaired hold (+10.0 to +1.1 ps).

Result
------

The first whole sign-off run (``build/signoff-a13``) found slack met in every
mode and corner and failed only on the two rows of ``signoff/pending`` that no
longer had a miss under them ("remove the row"); the file, which held only
those two rows, was removed, and a second whole run judged the same database
without it (``a13_signoff.txt``). Figures of the first run, which the second repeats:

- setup at SS: +10.5 ps, ``control.dict_trainer_wdata[72]`` to the write
  data of dictionary bank 7's SRAM (``a13_worst_paths.txt``); the record
  queue's paths are no longer the worst;
- hold at FF: +1.1 ps, the scan hop ``control.record.count[3]`` to
  ``control.record.queue[282]/SI``; +8.5 ps at SS and +9.2 ps at TT;
- port skew: 46.1 ps against 50 (``control.record.header_pending``, a12:
  44.1 ps); the queue's delays raised ``clk``'s mean latency at SS from 562.6
  to 564.1 ps;
- clock pins' slew 35.5 ps at TT against 60; no data pin over 0.32 ns;
  drc, lvs and the router without violations; IR drop 1.18%.

The routed layout is ``a13_routed.png``. a13 shares a11's placement, tree and
global route, whose congestion picture is ``a11_congestion.png``.

Own checks (``make own-checks``, all passed): utilization 51.61%, SLVT
10.98% (7,552 of 68,784 cells), 16 scan chains flushed (9,033 flops), no
unknown control output in 657 cycles of the four-state simulation of the RTL
and of the routed netlist.

The ECO ran with the port-register set of its commit, which leaves out the
registers on ``scan_in`` and ``scan_out`` paths (599 of ``clk``); sign-off
counts 622, ``header_pending`` among them. Commit 093c399 counts those ports
too, after a probe on a12's final database found the same 622 and the same
worst register as sign-off; no round has run with it yet.
