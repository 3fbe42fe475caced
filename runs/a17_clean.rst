Run a17: make signoff from a clean checkout, in one go
======================================================

``make signoff NUM_CORES=12`` in a fresh clone of 817dd51 (a15's records,
whose flow is that of 94e432f), with an empty build folder under
``/var/cache``, started at 16:41 UTC and left to run on its own: synthesis,
floorplan, placement, the trees, global and detailed route, the routed ECO's
three rounds, the final report, GDS and views, then ``signoff run
signoff/nantucket.toml`` whole and the project's own checks (``make
check-own``), as the target runs them. Beside it ran only the probes of run
a16 (three threads, during the tree and global-route stages) and reads of its
logs.

Stages
------

Times from the stages' logs (UTC); slack in ps from the flow's own reports on
the flow's constraints, setup at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (time taken)
     - figures
   * - synthesis
     - 16:43 (1 min 44 s)
     -
   * - floorplan, scan swap, macros, pins, taps, grid
     - 16:46
     - 48% utilization (design area 21,952 um2)
   * - placement: global, scan stitch, repair, detailed
     - 16:55
     - 48%
   * - clock trees
     - 17:04 (8 min 3 s)
     -
   * - repair after the tree (placement parasitics)
     - 17:09
     - 19 setup buffers (157 s), 5,175 endpoints with hold misses, 9,954 hold
       buffers (135 s); setup -1.78, hold +13.66
   * - global route and its repair
     - 17:50 (40 min 2 s)
     - 0 overflow after 12 extra iterations, 781,639 um; setup and hold repair
       1,903 s (48 buffers, 808 resized; 72 hold buffers, RSZ-0064); setup
       -126.70 (TNS -69,989.1), hold -69.99 (TNS -1,033.45)
   * - detailed route and fill
     - 18:34 (43 min 34 s, 31.1 GB)
     - 29,293 violations after iteration 0 (10 min 41 s), 4,406 after 2, 154
       after 3, 0 at the end
   * - routed ECO, first round
     - 19:31 (repair 4 min 35 s, route session 52 min)
     - before: setup -172.31, hold -84.83 (-41.24 at the slow corner); slew
       repair 280 buffers on 153 nets; clock edits 3 repeaters, 69 delay
       buffers ahead of 26 leaves for the port balance and 232 ahead of 70
       leaves for setup; setup repair to +16.2 on the estimate (RSZ-0062),
       60 hold buffers; 1,115 cells added, 360 resized, 6,117 nets changed.
       Route of every signal net (56,259): 31,053 violations after iteration
       0 (12 min 59 s), 3,961 after 1 (17 min 31 s), 0 at the end (48 min 25
       s). After: setup -22.85 (slow), hold -10.72 (fast), +1.99 (slow)

The run is still going at the time of this record: its second ECO round
(218 cells added, 91 resized, 15 delay buffers for the port balance and 14
for setup; before it setup -22.85 and hold -10.72) was routing at 20:05.

Against earlier runs
--------------------

Up to the first ECO round's repair, every figure above equals a11's and
a15's (global route: setup -126.70, TNS -69,989.1, hold -69.99, 781,639 um;
detailed route: 29,293, 4,406 and 154 violations after iterations 0, 2 and
3; the round's 1,115 cells and 360 resizes): the flow gave the same result a
third time at 12 threads. This machine ran it about 2.6 times as fast as a15's
(the detailed route's first iteration 10 min 41 s against 27 min 57 s; the
global-route stage 40 min against 1 h 15 min), so that the whole run fits in
one session.
