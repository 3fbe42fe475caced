Run a12: the routed ECO's second round, with useful skew, on a11's first
=========================================================================

Run a11 (``a11_clean.rst``) took the flow from a clean checkout of 0e8922d
through its first routed ECO round; its second round was stopped at its start.
a12 is that second round, run on a11's first-round database
(``6_0_eco_1.odb`` and its extraction) with the ECO of commit 99c1ef8, which
adds one clock edit (3e9535b): a leaf without port registers whose registers
miss setup as captures, while every path that they launch has slack to spare,
gets delay buffers ahead of its driver, enough to clear the worst capture by
``ECO_USEFUL_SKEW_MARGIN`` (15 ps). It was started by hand with the ``make
eco`` recipe's second command (``ECO_INPUT=6_0_eco_1 ECO_TAG=_2``,
``NUM_CORES=12``) in a11's build folder; then the final report and GDS
(``do-6_final.sdc do-6_report``, ``do-gds``), the project's own checks (``make
own-checks``) and whole sign-off runs (``signoff run signoff/nantucket.toml -D
build=... -j 12``, signoff 1.6d) on the result. It is not a ``make signoff``
from a clean checkout: a11's first round ran without the new edit.

Why the edit
------------

In the first round's result the record buffer's queue missed setup at SS by
up to 25.3 ps on 36 endpoints, all launched by ``flow.stall_q``. That register
is a port register, and its leaf had been delayed by three buffers (65 ps) to
bring it to its clock's mean latency, as sign-off's port budgets need. The
queue's registers capture 43 ps before the mean, and the paths that they
launch had at least 220 ps to spare (the gate's 504 registers together; a
trial of the decision on the first round's extraction). A delay of the whole
gated tree would have moved the clock's mean latency by about 3 ps, with
sign-off's worst port register already 45.2 ps from it against 50, so the edit
works by leaf.

The round's report (``6_eco_2.rpt``)
------------------------------------

::

  before slow   setup   -25.29 ps  hold     0.83 ps
  before fast   setup   188.81 ps  hold   -10.31 ps
  (30 nets whose global route misses a pin left out of the slew repair:
   20 by EST-0026, 10 by RSZ-0074; 8 buffers added on 5 nets)
  clock clk: 599 port registers, mean latency 563.7 ps at slow, worst -19.7 ps
  clock ring_clk: 116 port registers, mean latency 240.8 ps at slow, worst -10.5 ps
  (13 leaves of the record queue's tree, worst captures -0.5 to -14.3 ps,
   worst launches +233.1 to +498.5 ps, worst holds +0.9 to +20.6 ps)
  clock edits: 0 repeaters on 0 nets, 0 delay buffers ahead of 0 leaves,
    20 ahead of 13 leaves for setup, 23 clock nets changed
  113 cells added, 0 removed, 407 resized, 2406 nets changed
  reroute: 66457 nets unrouted (23 clock nets that the clock edits changed
    among them), 1524 clock nets keep their wires
  routing violations: 0 after the reroute, 0 after the full route
  after  slow   setup   -15.16 ps  hold     4.94 ps
  after  fast   setup   191.80 ps  hold    -2.77 ps

The slack that the decision read came after the slew repair, on the extracted
wires and the new global route of the repaired nets, so it named 13 leaves,
not the 20 of the trial. Setup repair ended at +15.2 ps on its estimate
(against its 30 ps target) and hold repair at +5.0 ps with 8 hold buffers.
The detailed route took 2 h 18 min 41 s at 12 threads (peak 32.7 GB).

Result
------

Sign-off's slack group (full lines in ``a12_signoff.txt``, paths in
``a12_worst_paths.txt``):

- setup at SS: -15.2 ps on 10 endpoints (a11's first round: -25.3 ps on 37),
  worst ``pack.beat_valid`` to ``control.record.queue[26]``, again the
  record queue, on a leaf that the edit did not delay;
- hold at FF: -2.8 ps on 1 endpoint (a11's first round: -10.3 ps on 6), the
  scan hop ``control.record.count[4]`` to ``control.record.queue[18]/SI``, on
  leaf 22 of the queue's tree, which the edit delayed by two buffers with its
  worst hold at +0.9 ps; the decision reports hold but does not weigh it.

Clocks passed (16 of 16), no pin is over the slew limit, drc and lvs passed,
and the router left no violation. Own checks (``make own-checks``, all
passed): utilization 51.57%, SLVT 10.97% (7,518 of 68,537 cells), 16 scan
chains flushed (9,033 flops), no unknown control output in 657 cycles of the
four-state simulation of the RTL and of the routed netlist.
