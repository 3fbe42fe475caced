Run a10: clock edits in the routed ECO, and a second ECO round
===============================================================

Run a10 took a09's routed database (``5_route.odb`` of a09, copied into a build
folder of its own, ``/var/cache/a10-build``) through the routed ECO of the
present flow at twelve threads, then the final report, GDS and sign-off. Only
the ECO differs from a09: the placement, tree, global and detailed route are
a09's. Its first round ran at commit 6979c2e (the clock edits of
``flow/scripts/eco_clock.tcl``), its second at commit f173386 (the second round
and its placement estimate, see below), as ``make eco`` now runs them; each
round was started by hand with the ``make eco`` recipe's own commands.

Clock edits
-----------

On a09's extracted wires the first round found three tree nets with sinks over
the slew bound (320 ps less 10%): ``clknet_4_6_0_control.record.slot[1].even_clk``
(three split buffers at up to 511 ps), ``clknet_leaf_11_clk`` (four, 323 ps)
and ``clknet_4_1_0_control.record.slot[1].odd_clk`` (one, 372 ps). Each has
its driver in the channel east of the dictionary banks 4 and 5 and its far
sinks in the channel west of them; the routes went round the macro row. Each
got a repeater above the row, halfway across (211 um, 87.2 um and nearby).
Port registers: 599 of ``clk`` against a mean latency of 561.7 ps at the slow
corner (midway between early and late, as ``/opt/signoff/sdc.tcl`` measures
it), worst -66.7 ps; 24 leaves of the east output register more than 20 ps
early got 65 delay buffers (one to three each). ``ring_clk``'s 116 port
registers were within 10.7 ps. 74 clock nets changed; their wires went and
they were routed again with the data nets.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - added
     - time
   * - before the ECO (a09's extracted wires, flow constraints)
     - -172.3
     - -84.8 (fast)
     -
     -
   * - first round, repair (placement estimate of changed nets)
     - +8.5 (margin 30 ps; 31 endpoints inside it, RSZ-0062)
     - +5.2
     - 112 slew buffers, 35 setup buffers, 17 hold buffers, 958 resized; in
       all 358 cells added, 945 resized, 5,743 nets changed
     - 24 s slew, 241 s setup, 17 s hold
   * - first round, reroute (data nets and the 74 edited clock nets again,
       1,433 clock nets keeping their wires)
     - -105.0 (extracted; flow-only ``scan_en`` paths to the east output
       register's scan-enable pins)
     - -12.5 at the fast corner
     - 0 violations (iteration 0: 30,759; 1: 4,045; 2: 2,625; 3: 134; 4:
       0), 678,619 um, no antenna violation
     - 1 h 23 min, detailed route 1 h 11 min at 32.5 GB peak, beside
       another run's global route
   * - second round, repair (on the first round's extraction)
     - +30.2 (every endpoint inside the margin met)
     - +5.2
     - 5 slew buffers, 14 setup buffers, 141 resized; in all 49 cells added,
       1 removed, 138 resized, 1,394 nets changed
     -
   * - second round, reroute (data nets again, 1,523 clock nets keeping their
       wires)
     - -95.7 (extracted; flow-only ``scan_en`` paths to the east output
       register's scan-enable pins; TNS -14,464)
     - +1.24 at the fast corner, +4.61 at the slow
     - 0 violations (iteration 0: 30,033; 1: 3,751; 2: 2,480; 3: 125; 4: 7;
       5: 2; 6: 0), 678,214 um, 741,197 vias, no antenna violation
     - 1 h 14 min, detailed route 1 h 5 min at 32.7 GB peak

After the first round, a sign-off run of the groups slack, clocks and
electrical (``signoff run signoff/nantucket.toml --only
slack,clocks,electrical``, on a copy of the first round's final database)
found port skew and clock slew met: in the group clocks only the pending row
for port skew failed, as nothing failed under it any more. It found setup at
SS -31.3 ps (64 endpoints, worst ``flow.stall_q`` to
``control.record.queue[75]``), hold at FF -12.5 ps and at TT -0.3 ps (scan hops
from ``control.record.slot[1].even_line[82]`` to ``slot[0]``, whose clock the
repeater had moved earlier), and eleven data pins over the slew limit at SS,
the worst ``place11663/A`` at 505 ps on the ``scan_en`` buffer tree. The
repair after clock edits estimates the nets that it changes from placement,
which missed the long ``scan_en`` nets by far.

How the ECO came to run
-----------------------

The first four tries stopped and were changed before the first round ran
through:

1. The incremental global route could not start from the routed guides once
   the edits had added nets without guides (EST-0005).
2. Started before the edits and ended after them, it left a data net
   (``_33246_``) with a route that missed one of its pins, and repair_design
   stopped (RSZ-0074).
3. A fresh global route after the edits did the same on the same net.
4. With the placement estimate, repair ran, but registers resized by repair
   were locked with their kept clock wires and overlapped (DPL-0005); on the
   gcd example of the guard test the same order crashed in the global
   router's dirty-net callback.

The second round first ran with the global-route estimate from the guides
that the first round had written and stopped with RSZ-0074 on another data net
(``_30760_``); it then ran with the placement estimate, which the flow now
uses in any round that does not start from the flow's own routed database.

Sign-off of the second round
----------------------------

``signoff run signoff/nantucket.toml -D build=/var/cache/a10-build/nantucket``
on the final database of the second round (``runs/a10_signoff.txt``): 26
checks passed against a09's pending list, and 27, SIGNOFF OPEN, against a10's
own two rows. Port skew 44.9 ps against 50 and clock-pin slew 36.5 ps at TT
against 60 were met, and no clock pin was over the slew limit; hold was met
(+1.2 ps worst). Setup at SS missed by 26.1 ps on 40 endpoints (0.36 ns in
all), worst ``flow.stall_q`` to ``control.record.queue[186]``
(``a10_worst_paths.txt``), and 27 data pins at SS were over the slew limit,
the worst ``place11663/A`` at 512 ps on the ``scan_en`` buffer tree: the
repair of both rounds estimated from placement the nets that it changed.

The project's own checks, run as scripts on the final database and netlist,
passed: four-state RTL and netlist (657 cycles), scan flush (16 chains, 9,033
flops), utilization 51.48%, SLVT 10.87% (7,422 of 68,267 cells) and the
clock-tree figures. A first attempt through ``make own-checks`` with
``OWN_ODB`` set to a10's final database made make start a10's ECO again,
since that path is the final stage's own target; it was stopped after it had
deleted the ECO's intermediate databases and before any final file changed.
The routed picture is ``a10_routed.png``; the global route, and with it the
congestion picture, is a09's.
