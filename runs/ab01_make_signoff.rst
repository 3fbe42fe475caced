Run ab01: make signoff for both levels from a clean checkout (begun)
====================================================================

``make signoff NUM_CORES=14 RECORD=1`` in a fresh clone of 6fc6137 with an
empty build folder under ``/var/cache``, begun at 04:51 UTC on 2026-12-26:
revision A's synthesis, then A and B side by side, each on seven cores
(``taskset``) with seven threads, their detailed routes (the route stage and
each ECO round's route) taking turns through a lock file, then both sign-off
runs, both levels' own checks and the pin comparison.

At 06:18 the clone was moved to 2353163 (``git pull --ff-only``), which takes
clock gates out of the ECO's register clock pin slew rule (run b06). Neither
level had begun its routed ECO then. That commit changes only
``flow/scripts/eco_clock.tcl`` among the flow's inputs, so the stages before
the ECO have the same content stamps at both commits, and the ECO stamps are
computed when each level reaches them, from the moved checkout. The make
itself, and its two level makes, had parsed the Makefile of 6fc6137, whose
last ECO round writes ``6_1_fill`` directly; the SLVT swap stage (23b4607)
came later and is not in this run.

The machine was shared with it: run b06's route (to 05:59), for which a
process held the route lock; run b07's route (07:33 to 08:31), ahead of which
ab01's waiting flock process was stopped (``kill -STOP``) from 06:30 until
b07's route held the lock, and then continued; a CI dry run on four cores
(06:27 to 06:54); and the sign-off runs of b06, b07 and b08. ab01's processes
ran at nice 8 from 04:56.

Stages so far
-------------

Times from the stage databases (UTC), as they stood at 10:35.

.. list-table::
   :header-rows: 1

   * - stage
     - revision A
     - revision B
   * - synthesis (A's, once)
     - 04:52
     - B takes A's netlist, 04:53
   * - floorplan, placement
     - 05:08
     - 05:09
   * - clock trees and their hold repair
     - 05:27
     - 05:26
   * - global route and its repair
     - 06:30 (1 h 3 min); setup -126.70, TNS -69,989.12, as in a17
     - 06:16 (50 min); setup -76.04, TNS -11,773.51, hold -42.58, as in b01
   * - detailed route
     - 08:31 to 09:53, after b07's route; 4,406 violations after the third
       iteration, as in a17
     - 06:17 to 07:34; 0 violations; routed setup -94.33, hold -24.18 at FF,
       as in b01
   * - routed ECO
     - first round's repair done; its route waits for the lock
     - first round's repair done at 07:45 (one more clock repeater than b01's
       first round, from the clock pin rule: 1,105 cells added against
       1,104); its route began at 09:53

The global routes of both levels and B's detailed route came out as in a17
and b01, which ran at 12 threads, so those stages repeat at seven threads
too. The run cannot end within this working session: the routes of A's
three and B's four ECO rounds, one after the other through the lock, take
about seven more hours on this machine. It is to go on with ``make signoff
KEEP_BUILD=1 NUM_CORES=14 RECORD=1`` in the same clone, moved to the commit
of the SLVT swap stage, from the stages that it saved.

End
---

The working session ended soon after 10:35, and its stop ended the run, with
B's first ECO round routing and A's waiting for the lock. The build folder
under ``/var/cache`` did not survive to the next session, so the run cannot go
on from its saved stages, and ``make signoff`` has to start again from a clean
checkout.
