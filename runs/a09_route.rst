Run a09: the new clock tree routed, the ECO with kept clock wires
==================================================================

Run a09 took revision A from a new placement (``make place NUM_CORES=8`` on the
netlist and flow of commit c72f095) through the tree chosen in
``a09_tree.rst`` (commit c103920; tree stage at four threads in its own build
folder, copied in) and on in the main build folder at twelve threads:
``cts_hold.tcl``, global route, detailed route, the routed ECO of commit
5d3b4b1, with the change of commit 33db204 after a first ECO attempt, GDS, views and sign-off. The tree changes and the
ECO changes were not judged separately: a08 is the comparison.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - added
     - time
   * - repair after the tree (placement parasitics)
     - -1.8 (a08: -0.8)
     - +13.7 (a08: +6.2)
     - 9,954 hold buffers (a08: 6,998)
     - 163 s setup, 143 s hold
   * - global route, after setup repair
     - +0.04 (685 endpoints repaired)
     - 1,836 endpoints to repair
     -
     -
   * - end of the global-route stage
     - -126.7 (TNS -69,989; a08: -62.8 and -7,980)
     - -70.0 (a08: -20.5)
     - overflow 0, 781,639 um of global route; hold repair stopped with
       RSZ-0064
     - 51 min 49 s, of which 2,535 s in repair
   * - detailed route
     - -172.3 (extracted; a08: -71.3)
     - -84.8 (extracted; a08: -29.5)
     - 0 violations, 687,808 um, 769,778 vias
     - 51 min 9 s at twelve threads, 30.8 GB
   * - ECO repair (extracted wires; changed nets estimated)
     - +15.8 (setup margin 30 ps; 61 endpoints inside it, RSZ-0062)
     - +5.2
     - 280 slew buffers, 45 setup buffers, 56 hold buffers, 1,129 resized;
       in all 597 cells added, 1,084 resized, 7,136 nets changed
     - 32 s slew, 361 s setup, 39 s hold
   * - ECO reroute (data nets again from their guides, 1,426 clock nets
       keeping their wires)
     - -16.7 (extracted; TNS -362; a08: -32.9)
     - +0.95 at the fast corner (extracted; a08: -6.9)
     - 0 violations after the reroute (iteration 0: 31,003; 1: 3,956; 2:
       2,750), no antenna violation
     - 1 h 18 min for the second attempt, extraction to database, at twelve
       threads

At the end of the global-route stage the worst path overall was a flow-only
one, from ``scan_en`` to the scan-enable pins of the east output register (a
hold buffer on the ``scan_en`` tree drove 51.9 fF, 485 ps of slew); sign-off
holds ``scan_en`` by case analysis in ``func``. The worst register-to-register
path was again the record buffer's queue
(``control.record.append_line[1]`` to ``control.record.queue[20]``, -106.9
ps), and the worst hold path a scan hop between the record buffer's slots
(``control.record.slot[1].even_line[82]`` to ``slot[0].even_line[82]``, -70.0
ps), which hold repair left. The tree that put 94% of the register clock pins
within 30 ps of the mean at the tree stage thus did not carry over into
setup: from the global route on, a09 was further from closure than a08.

The first ECO attempt stopped after its repair: the incremental global route
of the patch ended with GRT-0116 (congestion). Its repair figures were the same
as the second attempt's, which ran with the change of commit 33db204 (overflow
left to the detailed router and the guard); the size of the overflow was not
reported by the incremental route. Keeping the clock wires held the reroute's loss to 32.5 ps on the worst
setup path (+15.8 ps estimated, -16.7 ps routed), against 38 ps in a08, on a
patch twice as large; hold came out met.

The final report (flow constraints, extracted parasitics for each corner) gave
setup -16.74 ps at the slow corner (TNS -361.9 ps), worst
``control.record.append_line[1]`` to ``control.record.queue[416]``
(``a09_worst_paths.txt``), and hold +0.95 ps at the fast corner. Output paths
met (``out_tvalid`` +90.9 ps in the path-delay group).

The whole sign-off run (``a09_signoff.txt``), against a08's pending list,
ended SIGNOFF FAIL with 26 checks passed. Setup at SS: -16.7 ps, 78 of 19,598
endpoints (0.36 ns in all); hold met at every corner in both modes (worst +0.9
ps, FF); output setup met. Clocks: clock-pin slew at TT met; port skew 68.7 ps
against 50 at SS (59.5 at TT, 52.7 at FF), the east output register early,
192 of 622 port registers over. Electrical: 7 pins over the 0.32 ns slew
limit at SS (4 at TT and FF), all inputs of clock split buffers, worst
``clock_split_60/A`` at 508 ps. drc, lvs, routing, ir, power, gatesim, equiv,
rtl, record, coverage and mutants passed. A second run with ``--record``
wrote a09's row of ``signoff.csv``, and a third, against the pending list
brought up to a09's three misses, ended SIGNOFF OPEN with 26 checks passed.

The project's own checks passed on the final database (``make check-own``):
four-state simulation of the RTL and of the routed netlist (657 cycles, no
unknown control output), scan flush (16 chains, 9,033 flops), utilization
51.55%, SLVT 7,441 of 68,458 cells (10.87%), and the clock-tree figures
(placement parasitics).

Pictures: ``a09_routed.png`` (routed layout) and ``a09_congestion.png``
(global-route congestion).
