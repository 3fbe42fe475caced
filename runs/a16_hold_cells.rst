Run a16: hold repair after the tree with ASAP7's delay cells (a probe)
======================================================================

The question
------------

The tree stage's hold repair (``flow/scripts/cts_hold.tcl``) puts in about
10,000 BUFx2 cells, a seventh of the block's instances. ASAP7's delay cells
HB1xp67 to HB4xp67 give up to three times a BUFx2's delay at the fast corner
(HB4xp67_ASAP7_75t_R 34 to 48 ps against BUFx2_ASAP7_75t_R 13 to 27 ps over
the first four loads of the Liberty tables), and the platform's ``*xp*``
pattern in ``DONT_USE_CELLS`` bars them. The probe asked whether freeing them
for that one repair would cut the cell count and the global route's crowding.

What was run
------------

Both runs start from the same tree database, ``4_1_cts.odb`` of run a17 (the
clean run at 817dd51, below in ``index.rst``), on the same machine:

* the flow's hold repair as it stands, in a17 itself (12 threads);
* the same script with ``unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]``
  between its setup and hold repair, in a separate build folder (3 threads).

Then a probe script, not part of the flow, ran ``global_route`` on each
result with the flow's layer settings (``flow/nantucket/route.tcl``) and
reported slack on the global route's parasitics, before any repair of the
global-route stage.

Figures
-------

.. list-table::
   :header-rows: 1

   * -
     - BUFx2 (the flow)
     - delay cells freed
   * - endpoints with hold misses (RSZ-0046)
     - 5,175
     - 5,175
   * - hold cells in the database
     - 9,954 BUFx2_ASAP7_75t_R (RSZ-0032: 9,954)
     - 5,074 HB4xp67_ASAP7_75t_R (RSZ-0032 reports 2,620)
   * - instances after the repair
     - 69,758
     - 64,878
   * - slack after the repair, placement parasitics
     - setup -1.78 ps, hold +13.66 ps
     - setup -0.60 ps, hold +14.10 ps
   * - global route: demand, all layers
     - 20.74% (M2 26.50%, M3 26.20%), 12 extra iterations
     - 20.68% (M2 26.45%, M3 26.22%), 12 extra iterations
   * - global route: setup at the slow corner
     - -274.23 ps, TNS -52,744.9 ps
     - -404.07 ps, TNS -109,274.7 ps
   * - global route: hold at the fast corner
     - -121.61 ps, TNS -34,382.0 ps
     - -156.75 ps, TNS -17,175.6 ps

Diagnosis
---------

The delay cells halve the hold cells but not the global route's demand: a
hold cell's nets are short, and the crowding that needs the extra iterations
lies elsewhere, the same in both runs.

The worse setup is not the delay cells' own delay. A second probe on the
delay-cell database (the same global route, then every path with setup below
zero, 759 of them) found no delay cell on any of them. Its worst path, from
``control.record.header_pending`` to ``control.record.queue[37]``, loses its
time on one net: an INVx2_ASAP7_75t_SL drives 65.7 fF with a slew of 354 ps,
and the AO211x2 after it takes 414 ps. The legalization of the delay cells
moved cells of that cone, and such a net is what the global-route stage's
slew repair (``repair_design``) mends first; figures from before that repair
therefore do not show which hold repair leaves the better timing, and the
probe did not run the stage's repair.

Outcome
-------

Not adopted: the flow keeps BUFx2 for hold. The probe shows no gain in the
global route's demand, and what the delay cells do to timing after the
global-route stage's repair and to the detailed route's pin access was not
measured.
