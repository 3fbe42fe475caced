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
   * - routed ECO, second round
     - 20:32 (repair 4 min 54 s, route session 56 min)
     - clock edits 15 delay buffers ahead of 15 leaves for the port balance
       and 14 ahead of 8 leaves for setup; 218 cells added, 91 resized,
       1,566 nets changed; setup repair to +30.68 and hold to +10.03 on the
       estimate (15 hold buffers); route of every signal net 51 min 57 s, no
       violation. After: setup +13.30, hold +3.37 (fast), +9.42 (slow)
   * - routed ECO, third round
     - 21:31 (repair 4 min 37 s, route session 54 min)
     - clock edits 2 delay buffers ahead of 2 leaves; 30 cells added, 1
       removed, 19 resized, 569 nets changed; setup repair to +33.65 and hold
       to +6.82 on the estimate (RSZ-0064); route of every signal net 50
       min 32 s, no violation. After: setup +11.28, hold +3.11 (fast),
       +11.82 (slow)
   * - final report, GDS, views
     - 21:37
     - final report 4 min 30 s
   * - sign-off, whole
     - 21:46 (about 8 min)
     - SIGNOFF PASS, 28 passed; not applicable: lock, frozen, antenna,
       rebuilt, levels, faults
   * - own checks
     - 21:48
     - all passed: four-state simulation of the RTL and of the routed
       netlist (657 cycles, no unknown control output), scan flush (16
       chains, 9,033 flops, none failed), utilization 51.67%, SLVT 9.86% of
       69,223 cells, clock-tree figures

The make ended at 21:48 without an error, 5 h 7 min after it began.

Sign-off
--------

Sign-off's figures (``runs/a17_signoff.txt``; worst path in
``runs/a17_worst_paths.txt``), all on the run's own results:

* setup at SS +19.5 ps in ``func`` (``flow.stall_q`` to
  ``control.record.queue[110]``), output setup +41.4 ps; ``shift`` +5.2 ns;
* hold +11.8 ps at SS, +13.9 ps at TT and +3.1 ps at FF (``data_to_hash.d[119]``
  to ``control.sample_data[119]``), the same in both modes;
* port skew 27.1 ps against the limit of 50, clock slew 35.6 ps at TT, IR drop
  1.17%;
* 45,738 cells by sign-off's count, 682,160 um of wire, 113.91 mW.

The clone stood under ``/var/cache`` with no lock beside it, so sign-off's
lock check did not apply in this run: it found no lock to compare.
``signoff lock`` in the working checkout, whose
``signoff/`` files are those of 817dd51, passed: 0 of 2 locked files missing
or changed. The make runs ``signoff run`` without ``--record``, so
``runs/signoff.csv`` has no row for this run.

Pictures: ``a17_routed.png`` (the routed layout after the third ECO round)
and ``a17_congestion.png`` (congestion of the global-route stage).

Against earlier runs
--------------------

The global route equals a11's and a15's (setup -126.70, TNS -69,989.1, hold
-69.99, 781,639 um), the detailed route a15's (29,293, 4,406 and 154
violations after iterations 0, 2 and 3; a11 recorded the first figure, the
same), and the first ECO round's repair and the violations after its first
two route iterations a15's second continuation (1,115 cells added, 360
resized; 31,053 and 3,961): the flow gave the same result again at 12
threads. This machine ran it about 2.6 times as fast as a15's (the detailed
route's first iteration 10 min 41 s against 27 min 57 s; the global-route
stage 40 min against 1 h 15 min), so that the whole run fitted in one
session.
