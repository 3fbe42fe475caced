Run b04: revision B's chains ordered by clock branch (a try at the global route)
================================================================================

The question
------------

In runs b01 and b02 the global-route stage's hold repair ran for 27 to 55
minutes and stopped with RSZ-0064, on scan hops: the scan input of a flop fed
by the previous flop of its chain where the two sit in different clock
branches (different clock gates, or a port register and a stage register),
whose clocks the tree and its balance put 100 ps or more apart. The chains are
stitched by location alone. The specification leaves revision B's scan order
free, so the try asked whether ordering each chain by clock branch removes
those hold misses at their cause.

What was run
------------

``flow/scripts/scan_stitch.tcl`` has the setting ``SCAN_ORDER``: with
``location``, the default, the chains are those of before (the SI driver of
every scan flop and every ``scan_out`` net were dumped from b01's globally
placed database under the old and the new script and were identical); with
``branch`` each chain keeps its flops and its end flop, but its flops are
grouped by clock branch (the first clock gate above the clock pin), each group
in the order by location, and the chain crosses between branches as few times
as it can. Run b01's globally placed database ``3_3_place_gp.odb`` was copied
into a separate build folder and the place, tree and global-route stages were
run on it as the Makefile runs them, at 2 threads, with ``SCAN_ORDER=branch``
(commit b6bd4f5 and the script change).

Figures
-------

.. list-table::
   :header-rows: 1

   * -
     - b01 (location)
     - b04 (branch)
   * - links between clock branches, 16 chains
     - 1,963
     - 112
   * - scan wire between flops (Manhattan), longest link
     - 15,260 um, 102.9 um
     - 23,225 um, 148.5 um
   * - tree stage's hold repair: hold buffers
     - 8,881
     - 6,507
   * - global route: demand, wirelength
     - 23.02%, 792,709 um, no overflow
     - 23.32%, 803,206 um, no overflow
   * - global route, before its repair: setup WNS, TNS, endpoints
     - -257.66, -82,017, 736
     - -178.68, -81,407, 962
   * - global route, first line of the hold repair: WNS, TNS
     - -113.33, -20,508
     - -56.74, -1,851
   * - global-route stage's repair_timing
     - 1,650 s (12 threads), 249 hold buffers, RSZ-0064
     - 1,021 s (2 threads), 239 hold buffers, no RSZ-0064
   * - after the global-route stage (report): setup WNS, TNS
     - -76.04, -11,773.5
     - -288.81, -127,807.2
   * - after the global-route stage (report): hold WNS
     - -42.58
     - +12.25
   * - global-route stage, elapsed
     - 36 min 45 s (12 threads)
     - 34 min 37 s (2 threads)

Pictures ``b04_grt_placed.png`` and ``b04_grt_congestion.png``, worst paths
``b04_grt_worst_paths.txt``.

Reading
-------

The branch order removed the hold misses at the global route: the stage's
repair finished its hold loop without RSZ-0064 and the worst hold path after
it, +12.25 ps, is a path into an SRAM, not a scan hop. The hops that remain at
the start of the hold repair lie inside one branch. The cost is 52% more scan
wire.

Setup after the stage is much worse, on one net. The stage's setup repair
ended at +0.035 ps on its own estimate, and the report then reads -288.81 ps
on ``control.record.header_pending`` to ``control.record.queue[350]``,
through ``rebuffer20010``, a buffer that the repair added at (231, 74) um,
whose net reaches loads at about (144 to 183, 19 to 65) um over some 580 um of
global-route guides: 60.6 fF, 224 ps of wire delay and 676 ps of slew. On
placement parasitics the same database reads -52 ps. The global placement is
the same in both runs, so the scan order changed only which buffers the
repair chose; the detour of that buffer's net, which the repair did not see,
is the cause of the setup figure. It was not measured how much of the TNS
that net accounts for.

Decision
--------

Not adopted in this session: run b01 was already in its routed ECO. The
branch order is the fix at the cause for the scan-hop hold misses and is the
next candidate for revision B, once the global route of the nets that the
stage's repair adds is checked (the routed ECO repairs such slew on global-
route estimates, but was not run here). ``SCAN_ORDER`` is read from the
environment, so a level that adopts it must set it in its ``config.mk`` for
the place stage's stamp to see it.
