Run ab02: make signoff for both levels of the mended RTL from a clean checkout (begun)
======================================================================================

``make signoff NUM_CORES=12`` in a fresh clone of 0eea771 with an empty build
folder under ``/var/cache``, begun at 11:45 UTC on 2026-12-27, pinned to cores 0
to 11 (``taskset``): revision A's synthesis, then A and B side by side, each on
six cores with six threads, their detailed routes (the route stage, each ECO
round's route and the hold stage's) taking turns through a lock file, then both
sign-off runs, both levels' own checks and the pin comparison. The flow is
that of runs a19 and b09 with the stage order of b89ffdb (hold stage, then the
SLVT stage) and the report session of 0eea771; the commits after 0eea771 change
only documents and records. Beside it, a CI dry run on cores 12 to 14 (11:59
to 12:35).

Stages so far
-------------

Times from the stage databases and logs (UTC); slack in ps from the flow's own
reports.

.. list-table::
   :header-rows: 1

   * - stage
     - revision A
     - revision B
   * - synthesis (A's, once)
     - 11:47
     - B takes A's netlist
   * - placement
     - 12:05
     - 12:06
   * - clock trees and their hold repair
     - 12:21
     - 12:32
   * - global route and its repair
     - 13:19 (57 min 42 s); 23 setup buffers, 300 hold buffers; setup
       -54.44 (TNS -6,629.41), 774,839 um, as in run a18
     - 13:28; setup -121.78 (TNS -18,337.55), 768,992 um, as in run b09
   * - detailed route
     - begun 13:20; 26,016 violations after the first iteration, as in
       a18; in its second iteration at 14:02
     - waits for A's route through the lock

Both global routes came out as in a18 and b09, whose stages up to them ran at
12 threads and 95cac0f; the flow's inputs to those stages are the same at
0eea771.

State
-----

At the landing of this record the run was in revision A's detailed route; it
ends with the working session. ``make signoff KEEP_BUILD=1 NUM_CORES=12`` in
the same clone, if it survives, goes on from the stages built (their content
stamps hold to the checkout). The ECO rounds after the first pass when setup is
met, so this run is expected to be shorter than ab01's nine hours; that has not
been measured.
