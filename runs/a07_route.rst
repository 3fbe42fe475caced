Run a07: the first routed database of the three-position netlist
=================================================================

The flow of commit 7c46100, run stage by stage with ``make`` at eight threads
in a working folder (``BUILD=`` pointing there). Synthesis was taken over from
a06, whose inputs are unchanged; every later stage ran anew. The sign-off
configuration of commit 931ae9e only names the build folder, so that
``signoff run -D build=FOLDER`` judges it.

What changed since a06
----------------------

Pin grid of the stacked macros
  a06's detailed route stopped with DRT-0255 at ten pins of the upper stacked
  macros (``a06_route_error.txt``). Its log also held DRT-0418 ("no pins on
  routing grid") for every signal pin of the three upper macros, and none for
  any other macro. At 1.08 um apart, each upper macro stood 43.08 um above
  the lower one, 897.5 M4 pitches of 0.048 um, so all its M4 pins sat half a
  pitch off the tracks. ``pin_access`` on a06's placed database reports 353
  such pins; on a07's, with the macros 1.104 um (23 pitches) apart, none. The
  floorplan now stops (FLW-0911) on a stacked macro off the pitch; at 1.08 um
  it does. The crowded channels that the a06 record names beside those macros
  were therefore not the cause that stopped that route.

  As a probe, a06's global-route database with the three upper macros moved
  24 nm up onto the pitch and the supply grid built again went through the
  whole first iteration of detailed routing without DRT-0255, where a06 had
  stopped after 6 minutes. That probe was stopped after 46 minutes to free
  memory for a07, and was not part of the flow.

Long clock nets
  On a06's tree, nets between tree levels spanned up to 190 um, and one
  (``clknet_5_21__leaf__44962_``, 12 loads over 125 um) reached its far loads
  277 ps after its near ones on the global route, at the fast corner; the
  worst hold path of a06 (-299 ps, into a scan input) was clocked through it.
  ``flow/scripts/clock_split.tcl`` now gives every clock net whose pins span
  more than 50 um a buffer for each 25 um group of its loads, before the
  branches are balanced. On a07's tree: 76 nets, 263 buffers.

Repair after the tree
  ``flow/scripts/cts_hold.tcl`` repairs setup and then hold in a session of its
  own on the tree database, on placement parasitics, so that the global-route
  stage begins from a repaired tree.

Figures
-------

From the stages' logs and metrics. Slack in ps, setup at the slow corner, hold
at the fast corner, on the flow's constraints (``constraints/flow.sdc``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - added
     - time
   * - tree, global route of the tree, before balancing
     - -344.9
     -
     - -139.9
     -
     -
     -
   * - tree, after splitting and balancing (10 rounds, 2 branches left
       outside 10 ps)
     -
     - -300,847
     -
     -
     - 263 split buffers, 117 delay buffers, 149 gate moves
     - 6 min 55 s
   * - repair after the tree (placement parasitics)
     - +0.2
     - 0
     - +3.8
     - 0
     - 8,934 hold buffers
     - 68 s setup, 100 s hold
   * - global route, after setup repair
     - -5.2
     - -30.7 (14 endpoints)
     - -88.0 before hold repair (1,308 endpoints)
     -
     - 184 buffers for slew, 23 for setup
     -
   * - global route, after hold repair
     -
     -
     - +15.0
     - 0
     - 1,314 hold buffers
     - 731 s for both repairs
   * - end of the global-route stage
     - -121.3
     - -64,794
     - -6.3
     - -7.9
     -
     - 21 min 12 s
   * - detailed route
     -
     -
     -
     -
     -
     - 53 min 48 s, 29 GB

The global route had no overflow (20.98% of the resources used) and
instance utilization was 50.9% (23,521 um2 of cells and macros on a core of
46,214 um2). The detailed route ended with no violation after its last
iteration, with 668,197 um of wire and 736,039 vias, and antenna checks found
no net and no pin over the limit.

The setup misses at the end of the global-route stage fall in two groups. The
largest is ``scan_en`` into the scan-enable pins of the ring-domain registers
(-121.3 ps): the flow's constraints time it from a port budget that counts
from the tree, and its buffer tree there has one 215 ps stage. Neither
sign-off mode times ``scan_en`` that way; ``shift`` holds it by its own
constraints. The second is the record buffer's queue (``control.record.queue``,
-72.5 ps worst), the paths that a06 also missed. Both came after the hold
repair and the incremental route that followed it: setup repair alone had
left -5.2 ps.

After fill, the final report (``flow/scripts/final_timing.tcl``, extracted
parasitics read for each corner, the flow's constraints) gave setup -104.28 ps
at the slow corner (TNS -57,690 ps), of which the ``scan_en`` group above is
the worst and the ``clk`` group -85.42 ps, and hold -7.75 ps at the fast corner
(TNS -36.22 ps). Setup at the fast corner and hold at the slow corner were
met. The sign-off run on this database is recorded in ``a07_signoff.txt``.
