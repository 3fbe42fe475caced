Run a03: first routed pass of revision A
========================================

The first pass through every stage after placement: scan stitching, clock
trees, repair, global and detailed routing, the final report, GDS and the
hand-off views, followed by a whole sign-off run that was stopped before it
ended. It started from the globally placed database of a01, so the netlist has
**4 hash positions** and predates the sketch write fix (fc92577). The
database is a shake-out of the flow, not a candidate for sign-off. The flow
scripts are those of commit 8589943, less the two changes named at the end,
which came after the run.

.. image:: a03_routed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (placement RC)
     - after global route
     - after routing (extracted)
   * - setup WNS at SS
     - -6.8 ps
     - -4.7 ps
     - -31.8 ps
   * - setup TNS at SS
     - -37.7 ps
     - -18.4 ps
     - -1,856 ps
   * - hold WNS at FF
     - +8.9 ps
     - -23.2 ps
     - -20.6 ps
   * - global-route overflow
     -
     - 0
     -
   * - router markers
     -
     -
     - 3
   * - utilization
     - 50%
     - 51.9%
     - 51.9%

The tree and its repair took 6 minutes, global routing with repair 21 and
detailed routing 94 (29 GB at its peak, 8 threads). Hold repair after the tree
added 8,563 buffers, 4% of the area, and most of the growth from 49% to 51.9%.

Worst setup path at SS after routing (from the flow's final report, which
agrees with sign-off's -31.75 ps)::

     529.29 ^ control.record.append_line[1]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)
     ...     (15 stages of logic and repeaters)
    1451.33 v control.record.queue[341]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
    1469.19 ^ control.record.queue[341]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     -31.75   slack (VIOLATED)

The record buffer's line append takes 922 ps of logic and wire, and its
capture clock comes through the queue's clock gate 60 ps earlier than the
launch clock. Both clocks pass twelve delay buffers at the root, which the
tree builder adds to balance the macro clocks.

The three router markers are M4 spacing between the bottom pin of each upper
macro in a stacked pair (B0, B2, C0) and the macro below (``a03_route_drc.txt``).
The router cannot move a macro pin, so it ran all 64 iterations without
clearing them. The floorplan now leaves 1.08 um between stacked macros.

Congestion, estimated from the placement (RUDY) on the globally routed
database, shows the channels between dictionary banks and the east band as
the busiest places, with the macro tops full of the wires that cross them on
M5 to M7:

.. image:: a03_congestion.png
   :width: 600

The whole sign-off run (``signoff run signoff/nantucket.toml``) passed lock,
design, bench, coverage, size, equiv, lvs, placement, grid, macros,
parasitics, corners, constrained, exceptions and sdc. After two corrections to
the configuration (the name that synthesis gives the held write data, and the
token-map bits that no token reaches, ``out_tuser[28:31]`` at 4 positions)
structure and crossings passed in a rerun of those two checks. The allowance
now committed names bits 20 to 31, as three positions need, and has not been
run on a three-position netlist yet. The whole run
failed slack, electrical and clocks, whose items stand in ``signoff/pending``.
Routing, drc, power, ir, gatesim, mutants and goals had not finished when the
run was stopped, so they are not judged here.

Changes made for the next run, not yet exercised:

- The SRAM clock gates are moved beside their macro's clock pin and sized
  from ICGx1 to ICGx5, since ICGx1 on a 25 fF macro clock pin gave about
  380 ps of slew. In a trial of the tree alone this cleared those slew misses.
- Stacked macros stand 1.08 um apart.

Still open: the tree builder puts the clock gates on a tree of their own, and
flop clock arrivals spread from 444 to 586 ps, which drives the hold buffers,
the hold misses and the port skew. One 75 um clock leaf gives 354 ps of slew
on the record buffer's flops.
