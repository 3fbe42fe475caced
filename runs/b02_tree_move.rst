Run b02: revision B's tree with tree buffers kept between their loads (a try at the global route)
=================================================================================================

The question
------------

The tree stage moves each clock tree buffer whose loads' centre lies more
than 20 um away onto the load nearest to that centre
(``flow/scripts/clock_split.tcl``, since run a09). On revision A's placement
of run a17 that rule also moved branch points of the tree builder's H-trees
onto one of their children: the root of the largest gated branch (the gate
``_86390_`` with 4,672 registers) went 90 um from its gate, that branch came
out 73 ps later on placement parasitics, and every other branch was padded to
it (the ungated registers behind nine BUFx12 delay buffers, about 585 ps from
the clock port at SS). The try asked whether the rule ``CLOCK_MOVE_RULE =
box_edge``, under which a tree buffer moves only when it lies more than 20 um
outside its loads' bounding box, and then only to that box's nearest point,
brings revision B's slack at the global route nearer zero.

What was run
------------

Run b01's placed database ``3_place.odb`` (revision B, commit 72b0f8c) was
copied into a separate build folder, and the tree stage, its hold repair and
the global-route stage were run on it as the Makefile runs them, at 3
threads, with ``CLOCK_MOVE_RULE=box_edge`` (commit d9be116). The only
difference from b01 is the move rule.

Figures
-------

Slack in ps from the flow's own logs and report (flow constraints, which also
time ``scan_en``), setup at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * -
     - b01 (nearest-load rule)
     - b02 (box_edge)
   * - tree buffers moved (FLW-0944)
     - 129
     - 36
   * - delay buffers of the balance script, gates moved up the tree (FLW-0954)
     - 180, 18
     - 126, 225
   * - after the tree stage's repair, placement parasitics
     - setup -0.82, hold +11.14
     - setup +0.02, hold +14.56
   * - global route: demand, wirelength
     - 23.02%, 792,709 um, no overflow
     - 22.96%, 791,790 um, no overflow
   * - global route, before its repair: setup WNS, TNS, endpoints
     - -257.66, -82,017, 736
     - -158.14, -52,035, 643
   * - global route, before its hold repair: hold WNS
     - -113.33
     - -156.87
   * - global route stage's repair_timing
     - 1,650 s, 249 hold buffers, RSZ-0064
     - 3,332 s, 174 hold buffers, RSZ-0064
   * - after the global-route stage (report): setup WNS, TNS
     - -76.04, -11,773.5
     - -154.21, -17,052.9
   * - after the global-route stage (report): hold WNS
     - -42.58
     - -117.82
   * - global-route stage, elapsed
     - 36 min 45 s (12 threads)
     - 1 h 12 min 50 s (3 threads)

The worst paths at the end of each stage are in ``b01_grt_worst_paths.txt``
and ``b02_grt_worst_paths.txt``; the pictures of the placed cells and the
global route's congestion are ``b01_grt_placed.png``,
``b01_grt_congestion.png``, ``b02_grt_placed.png`` and
``b02_grt_congestion.png``.

Reading
-------

The rule did what it was meant to at the tree: far fewer tree buffers moved,
and before the global-route stage's repair the setup slack was 100 ps better
and the violating endpoints fewer, as expected from the shorter clock paths
and the smaller OCV derate on them. The balance script, though, moved 225
gates up the tree against 18, and the hold misses at the global route grew:
the worst, a scan hop from the east port register ``out_tkeep[27]`` to
``dictionary.bank_line[681]``, stood at -117.82 ps after the repair, and the
repair's hold loop ran twice as long. After the stage's repair, setup was
worse than b01's as well (-154.21 against -76.04 ps), on the record queue
(``control.record.header_pending`` to ``control.record.queue[243]``).

Both runs show the same kind of hold miss, a scan hop between registers of
different clock branches whose clocks the balance script has put far apart,
which the global-route stage's repair can't fix within its setup margin
(RSZ-0064) and the routed ECO then has to. The chains are stitched by
location alone (``flow/scripts/scan_stitch.tcl``); ordering each chain by
clock branch as well has not been tried.

Decision
--------

Not adopted: revision B keeps the nearest-load rule, and b01 goes on to the
detailed route. ``CLOCK_MOVE_RULE`` stays in the tree stage as a setting that
neither level sets.

Clock insertion delay
---------------------

Measured after the runs in OpenROAD sessions of their own (2 threads; the
script was a scratch script, not part of the repository) with the slow
corner's Liberty only, each database's own SDC, propagated clocks and no
derate: the arrival at every register clock pin and at the 14 SRAM clock
pins. A branch is the first clock gate on the path, or the ungated register
tree. Balancing delay is the delay of the ``delaybuf_*`` (tree builder) and
``clock_balance_*`` (``flow/scripts/clock_balance.tcl``) stages on each
path. "tree" is ``4_cts.odb`` on the placement estimate, "global route" is
``5_1_grt.odb`` on its stored global route. Revision A's run a17 is measured
the same way for reference. Times in ps.

.. list-table::
   :header-rows: 1

   * -
     - a17 tree
     - a17 global route
     - b01 tree
     - b01 global route
     - b02 tree
     - b02 global route
   * - ``clk`` registers, mean (min to max)
     - 547.6 (509 to 610)
     - 601.3 (536 to 840)
     - 558.2 (512 to 620)
     - 626.8 (551 to 755)
     - 486.9 (368 to 545)
     - 540.7 (452 to 725)
   * - largest branch, ``_86390_`` (4,672 registers), mean
     - 534.8
     - 606.8
     - 537.5
     - 630.9
     - 478.8
     - 544.4
   * - ungated registers (737), mean / balancing delay in it
     - 566.6 / 325.1
     - 586.5 / 331.3
     - 565.8 / 311.8
     - 603.9 / 333.0
     - 499.7 / 274.7
     - 517.7 / 279.4
   * - SRAM clock pins (14), mean / balancing delay in it
     - 562.5 / 313.7
     - 603.2 / 338.2
     - 591.2 / 342.6
     - 616.3 / 353.1
     - 505.9 / 283.2
     - 556.4 / 314.1
   * - ``clk`` registers within 30 ps of the mean
     - 89.8%
     - 89.5%
     - 61.1%
     - 90.9%
     - 93.9%
     - 81.5%

The rule took about 70 ps off the register and macro clocks on the placement
estimate and 86 ps off the register mean on the global route, and about 50
ps of balancing delay off the ungated registers. The largest branch has no
balancing delay in any run: it sets the target. On b02's global route one
net of that branch, ``clknet_4_10_0__44962_``, has 54.9 fF of wire and a 446
ps slew at its far load, so 246 of the branch's registers come after 650 ps
(227 ps for that stage against 45 ps on the placement estimate); that is why
fewer registers lie within 30 ps of the mean. The balance script also left
cells that reach no clock pin: 48 ``clock_balance_*`` cells in b02, 37 of
them with no load at all, against 11 in b01, since a gate that it feeds from
higher up the tree leaves the cells that fed it in place. Those cells add
load to live clock nets. Both are causes to correct before the rule is tried
again.
