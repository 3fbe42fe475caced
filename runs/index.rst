Runs
====

One row for each run that decided something. Slack is in ps at the slow corner
for setup and the fast corner for hold, from the flow's own reports unless a
sign-off run is named.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2, cells)
     - record
   * - a01
     - f4ecd54
     - detailed placement, ideal clocks
     - +3.8
     - 0
     - -16.4 (before the tree)
     - not routed
     - not routed
     - 6,608 at synthesis
     - a01_trial_placement.rst
