Run a15: make signoff from a clean checkout, carried over two sessions
======================================================================

``make signoff NUM_CORES=12`` in a fresh clone of 9602304 (a13's records),
with its build folder under ``/var/cache``. Its session ended during the
global-route stage, after synthesis, floorplan, placement and the trees had
saved their databases. The next session started ``make gds views
NUM_CORES=12`` in the same clone and build folder: every stage's content stamp
matched, so the global route began again from the saved tree database. Once
the detailed route was done, that make was stopped at the start of the routed
ECO, the clone was moved to 66c633f, whose only flow changes are the ECO's
route of the changed nets (33782ce to f352e4e) and ``make signoff
KEEP_BUILD=1`` (0620383), and ``make signoff NUM_CORES=12 KEEP_BUILD=1`` went
on from there. Its stamps matched up to the detailed route and the ECO's
differed, so the ECO's three rounds run with the present flow.

The run stopped in its first ECO round (below); the figures here are all that it
has given so far.

Up to the detailed route
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis to the trees and their repair
     - 06:56 to 07:59, first session
     - not read stage by stage
   * - global route and its repair
     - 08:57 to 10:12 (1 h 15 min)
     - setup -126.70 ps (TNS -69,989.12), hold -69.99 ps; 0 overflow,
       781,639 um; setup repair 3,545 s
   * - detailed route
     - 10:12 to 12:10 (1 h 58 min)
     - 0 violations after iteration 7 (29,293 after iteration 0, 5,250
       after 1, 4,406 after 2, 154 after 3)

The global route's setup and hold, its total slack, wire length and the first
ECO round's starting slack below are the same figures as a11's, whose clean
run started from 0e8922d on a newly installed machine: the flow up to the route gave
the same result again at 12 threads.

The first ECO round
-------------------

The round's repair session ran from 12:13 to 12:25 (11 min 44 s) and wrote
its patch (``6_eco.rpt``)::

  before slow   setup  -172.31 ps  hold   -41.24 ps
  before fast   setup   155.33 ps  hold   -84.83 ps
  clock clk: 622 port registers, mean latency 561.7 ps at slow, worst -66.7 ps
  clock ring_clk: 118 port registers, mean latency 241.5 ps at slow, worst -10.7 ps
  clock edits: 3 repeaters on 3 nets, 69 delay buffers ahead of 26 leaves,
    232 ahead of 70 leaves for setup, 325 clock nets changed
  1115 cells added, 0 removed, 360 resized, 6117 nets changed
  reroute: 12246 nets of two or more pins to route, 9160 of them unrouted
    here from 6117 nets of changed cells, 6605 more of cells that abut one
    and 325 clock nets that the clock edits changed (other clock nets keep
    their wires), the rest left without a wire by repair or the global
    route; 57681 nets keep their wires

The slew repair put 280 buffers on 153 nets, and no net was left out of it.
The setup repair stopped at +16.2 ps, short of its 30 ps margin (RSZ-0062,
worst ``out_tdata[253]``), and the hold repair reached +10.0 ps with 60 hold
buffers.

The route session passed pin access without DRT-1231 (5 min 32 s). Its
iterations against the full route of the same block:

.. list-table::
   :header-rows: 1

   * - iteration
     - round 1, 12,246 nets to route
     - full route
   * - 0
     - 31 min 39 s, 34,151 violations
     - 27 min 57 s, 29,293 violations
   * - 1
     - 40 min 35 s, 3,686 violations
     - 36 min 10 s, 5,250 violations

With a sixth of the nets to route, the first two iterations took longer than
in a full route: on a change of this size, the route of the changed nets
saves no time. Then, 28 s into iteration 2 and 1 h 17 min after the session
began, the router stopped on a scan pin of an untouched net::

  [ERROR DRT-1231] Pin dictionary.bank_line\[564\]$_DFFE_PN_/SI does not have access point
  route session 1 stopped on a pin without an access point, net net16915

The second session started the route again from the patch with that net
unrouted too. We stopped it, and the make, during its iteration 0 (80% done,
25,191 violations). A restart of the same route could meet another such pin
hours later, as the trial before 33782ce had met a different pin on each
restart.

Fix
---

The flow's rounds now route every signal net at once
(``ECO_REROUTE_ATTEMPTS`` = 1 in ``flow/nantucket/config.mk``), as a13's
did; the route session of its own and the kept databases of each round stay.
The change alters the ECO's stamp, so the run's next continuation repeats its
first round from the repair. That continuation, ``make signoff NUM_CORES=14
KEEP_BUILD=1`` at 94e432f, began at 14:24 (14 threads from the ECO on, so
that the round's full route could end within its session). Its repair gave
the same figures as at 12 threads (1,115 cells added, 360 resized, 6,117 nets
changed), and its route of every signal net (56,259 nets unrouted, as in the
full route) had 31,053 violations after iteration 0 (34 min 2 s) and 3,961
after iteration 1 (45 min 26 s), slower than the full route at 12 threads.
At that pace the round would end after its session, so the next continuation
has to repeat the first round's route.
