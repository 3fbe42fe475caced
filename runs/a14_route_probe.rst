Run a14: a fourth ECO round on a13, routing again only what the round changed
=============================================================================

Each round of the routed ECO used to unroute every data net and route it
again from its guides. In a13 that route took 2 h 20 min at 12 threads, its
iteration 0 alone 32 min 46 s, ending with 31,424 violations, and three
rounds put a ``make signoff`` from a clean checkout at about thirteen hours.
An earlier trial that unrouted only the changed nets had stopped on
untouched scan pins without an access point (DRT-1231).

What changed in the ECO
-----------------------

Commits 33782ce, 917b066 and b71af62:

- A round unroutes the nets of its changed cells, the edited clock nets, and
  the nets of every cell in a row's run of abutting cells that holds a
  changed cell (``ECO_REROUTE_GAP`` = 0). The router chooses a cell's pin
  access together with the cells beside it, so those are the untouched nets
  whose access a new or moved cell can change. Every other net keeps its
  wires.
- ``eco.tcl`` ends by writing the patch (``<output>_patch.odb``). The route
  runs in a session of its own (``flow/scripts/eco_route.tcl``). When the
  router names a pin without an access point, the session adds that net to
  the round's list and stops, and the next session starts again from the
  patch. A route of the changed nets that leaves more violations than the
  full route did is followed by a session that routes every signal net, as
  is the fourth session (``ECO_REROUTE_ATTEMPTS``), so a round stops only
  where the full reroute fails the guard too.
- Each round's database and its extraction are kept
  (``6_0_eco_1.odb``, ``6_0_eco_2.odb``, ``6_1_fill.odb``, each with a
  ``.spef``), so a build stopped in a later round goes on from the last
  finished round.

The guard test passes with the change (``eco_guard.txt``).

The probe
---------

Commit 33782ce, on a13's ``6_1_fill.odb`` and its extraction
(``ECO_INPUT=6_1_fill ECO_OUTPUT=6_0_eco_4 ECO_TAG=_4``, ``NUM_CORES=3``, in
a build folder of its own, beside the clean run's global route). The
round's report (``6_eco_4.rpt``)::

  before slow   setup    10.50 ps  hold     8.46 ps
  before fast   setup   195.02 ps  hold     1.11 ps
  (45 nets whose global route misses a pin left out of the slew repair)
  clock clk: 622 port registers, mean latency 564.1 ps at slow, worst -46.1 ps
  clock ring_clk: 118 port registers, mean latency 240.6 ps at slow, worst -10.2 ps
  clock edits: 0 repeaters on 0 nets, 5 delay buffers ahead of 3 leaves,
    0 ahead of 0 leaves for setup, 8 clock nets changed
  38 cells added, 1 removed, 46 resized, 618 nets changed
  reroute: 893 nets unrouted (8 clock nets that the clock edits changed
    and 489 nets of cells that abut a changed cell among them),
    68702 nets keep their wires

The port balance now finds sign-off's worst port register of ``clk``
(-46.1 ps, ``control.record.header_pending``) and delayed three leaves. The
session before the route took 11 min 38 s. 893 nets were unrouted, against
67,552 in a13's round (the count in this report leaves out the changed nets
that repair and the patch's global route had already left without a wire;
commit 917b066 counts them).

The route session passed pin access without DRT-1231 (17 min 4 s at three
threads). Its iteration 0 against a13's, which ran at 12 threads:

.. list-table::
   :header-rows: 1

   * - share of iteration 0
     - a14, 3 threads
     - a13, 12 threads
   * - 20%
     - 17 min 23 s, 0 violations
     - 3 min 42 s, 0 violations
   * - 30%
     - 22 min 37 s, 948 violations
     - 5 min 40 s, 7,408 violations
   * - 40%
     - 32 min 37 s, 948 violations, 24.3 GB
     - 8 min 48 s, 7,408 violations, 23.2 GB

The probe was stopped there, 40% into iteration 0, to leave the memory to
the clean run's detailed route (34 GB at its peak in a13), so the round has
no routed result: its route time and the slack after it are not known.

Findings
--------

- Unrouting the changed nets and their abutting runs passed pin access on
  this database, where unrouting the changed nets alone had not.
- Iteration 0 left about an eighth of the violations of a full reroute at the
  same share, but cost about as much processor time to 40% (98 thread-minutes
  against 106), and its track assignment still covered 111,475 wires. The
  saving is expected in the later iterations (in a13: 45, 29, 13 and 9
  minutes for iterations 1 to 4), not in iteration 0. Whether the kept wires
  hold the slack better than a full reroute is not yet known.
- On a change of the size of a clean run's first round (12,246 nets to route
  in run a15) the first two iterations saved nothing against a full route
  (``a15_clean.rst``).
