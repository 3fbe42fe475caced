Run a01: first placement of revision A
======================================

The first synthesis and placement of the full RTL, at 4 hash positions, on the
floorplan of the plan (core 304 x 152 um, the macro row flush with the south
edge, pins by edge, M1 to M9 grid). Scan flops were swapped in before
placement, so timing includes them. Clocks are ideal and wires estimated from
placement.

.. image:: a01_placed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 53,688 (9,383 flops, 62 clock gates)
   * - setup slack at SS after placement repair
     - +3.8 ps, no negative slack
   * - hold slack before the clock tree
     - -16.4 ps (repaired after the tree)
   * - utilization after detailed placement
     - 48.8%
   * - worst path
     - ``compact.count_keep`` to ``compact.lane_token`` (compaction)

Before this run the flow's own constraints left ``scan_en`` and ``test_mode``
free with their paths to the outputs timed, and the placer spent its effort on
about -4.7 ns of paths that exist in neither sign-off mode. The flow constraints
now give both a 0 ps input delay and drop their paths to outputs, while the
sign-off modes hold them by case analysis.

The picture shows the logic filling the channels between the dictionary banks
and piling up at the east end, with the north-west corner nearly empty.
Routing will show whether the 12 um channels carry their wires. One stage clock
gate drives 4,919 flops because synthesis gives one gate to each enable and the
pipeline's move signal enables most stages. The plan wants about a hundred
stage gates, so the clock-tree pass must split it or the RTL must instantiate
one gate per stage. Picture made by ``make image`` and reduced to half size.

Not checked in this run: clock trees, routing, extraction and every sign-off
check after ``--early``.
