Run b05: a fourth ECO round on b01 with a lower clock slew bound (a probe)
==========================================================================

The question
------------

Run b01 (revision B) missed sign-off by 4.98 ps of setup on three endpoints
and by 130.72 ps of clock slew at TT (limit 60) on four pins of one leaf
clock net. The routed ECO's clock edits repeat only clock nets over
``ECO_CLOCK_SLEW_LIMIT``, 310 ps at the slow corner, so they left that net
alone. The probe asked what a fourth round does with the bound at 100 ps at
the slow corner, and how long a round takes whose route starts with the
changed nets alone (``ECO_REROUTE_ATTEMPTS=2``).

What was run
------------

b01's final ECO database ``6_1_fill.odb``, with its ``.sdc`` and extraction,
copied into a separate build folder; ``flow/scripts/eco.tcl`` and
``flow/scripts/eco_route.tcl`` run on it from the working checkout at
ea96381 as a fourth round (``ECO_INPUT=6_1_fill``, ``ECO_OUTPUT=6_0_eco_4``),
with ``ECO_CLOCK_SLEW_LIMIT=100`` and ``ECO_REROUTE_ATTEMPTS=2`` on the make
command line, at 12 threads. This is not a flow stage: no make target runs a
fourth round.

Figures
-------

* before: setup -4.98 ps, hold +3.31 ps (the flow's report).
* clock edits: 25 repeaters on 25 clock nets, 1 delay buffer for port skew,
  16 for setup, 84 clock nets changed.
* repair: setup to +30.79 ps and hold to +10.01 ps on the round's estimate;
  the hold repair needed 418 cells (3 removed), since the repeaters moved the
  clocks of the nets they split. In all 1,536 cells added and 5,862 nets
  changed.
* route of the changed nets: 11,988 nets to route; 20,480 violations after
  the router's first iteration and 1,600 after its second.
* the router stopped in its third iteration on DRT-1231, a scan pin without
  an access point (``compare.beat_data[249]/SI``, net ``_04729_``), after 1,213
  violations at 60% of that iteration; the route session ended with
  FLW-0968, which asks the next session to unroute that net too. The round
  took 34 min 42 s to that point (03:47:13 to 04:21:55). No further session
  was run, so the round has no result.

Reading
-------

A bound of 100 ps at the slow corner repeats 25 clock nets, not only the one
that missed at TT, and those repeaters cost 418 hold cells, so the round
changes far more than the miss needs. The route of the changed nets stopped
on DRT-1231 as in run a15. A bound that follows sign-off's 60 ps at TT more
closely, and a round that routes every signal net as the flow does, are the
next things to try for revision B.
