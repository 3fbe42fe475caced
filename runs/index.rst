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
   * - a02
     - 6d19ab9
     - global placement (the CI flow), 3 positions
     - -32.2
     - -1,386
     - not repaired yet
     - not routed
     - not routed
     - 50,547 cells at synthesis
     - a02_ci_placement.rst
   * - a03
     - 8589943 (flow); netlist of a01
     - routed, GDS, views; sign-off stopped
     - -31.8
     - -1,856
     - -20.6
     - 0
     - 3
     - 9,220 after global route
     - a03_first_route.rst
   * - a04
     - 271f80f
     - global route, stopped during hold repair
     - -21.2 (global route)
     - -2,442
     - -138.4 before repair
     - not routed
     - not routed
     - 49% after the tree, before repair
     - a04_clock_balance.rst
   * - a05
     - 0e86500
     - tree, stopped by EST-0104
     - -390.6 (before repair)
     -
     - -173.7 (before repair)
     - not routed
     - not routed
     -
     - a04_clock_balance.rst
   * - a06
     - 00a8e9c
     - detailed route, stopped by DRT-0255
     - -131.9 (global route)
     - -2,111
     - -299.0 (global route)
     - 0
     - 10 pins without a path
     - 51% after global route
     - a04_clock_balance.rst
   * - a07
     - 7c46100
     - GDS; whole sign-off run (a07_signoff.txt)
     - -104.3 (routed, flow constraints; -85.4 in clk)
     - -57,690
     - -7.75 (routed)
     - 0
     - 0 router violations
     - 50.9% at global route
     - a07_route.rst
   * - a08
     - db5401b
     - ``make signoff`` from a clean checkout: GDS, views, whole sign-off
       run and own checks; SIGNOFF OPEN against its pending list
       (a08_signoff.txt)
     - -32.9 (routed after the ECO; sign-off -32.9)
     - -1,085
     - -6.86 (routed after the ECO; sign-off +0.5)
     - 0
     - 0 router violations
     - 51.41% routed
     - a08_clean.rst
   * - a09
     - c103920 to 33db204 (placement of c72f095)
     - GDS, views, whole sign-off run and own checks, built stage by stage
       (a09_signoff.txt); SIGNOFF OPEN against its own pending list (26 passed)
     - -16.7 (routed after the ECO; sign-off -16.7)
     - -362
     - +0.95 (routed after the ECO; sign-off +0.9)
     - 0
     - 0 router violations
     - 51.55% routed
     - a09_tree.rst, a09_route.rst
   * - a10
     - 6979c2e, f173386 (ECO); a09 up to the detailed route
     - routed ECO in two rounds with clock edits, GDS, whole sign-off
     - -26.1 (sign-off, func SS; flow report -95.7 on flow-only scan_en paths)
     - -14,464 (flow report)
     - +1.2 (sign-off)
     - a09's global route
     - 0 router violations
     - 51.48% routed
     - a10_eco.rst, a10_signoff.txt
   * - a11
     - 0e8922d, from a clean checkout
     - routed, first ECO round (the second stopped at its start), final
       report, GDS; sign-off of slack, electrical and clocks only
       (a11_signoff.txt)
     - -25.3 (sign-off, func SS; flow report -25.29)
     - -323.7 (flow report)
     - -10.3 (sign-off, FF)
     - 0
     - 0 router violations
     - 51.54% routed
     - a11_clean.rst
   * - a12
     - 3e9535b, 99c1ef8 (second ECO round); a11 up to its first ECO round
     - second ECO round with useful skew, final report, GDS, two whole
       sign-off runs and own checks (a12_signoff.txt); SIGNOFF OPEN against
       its own pending list (28 passed)
     - -15.2 (sign-off, func SS; flow report -15.16)
     - -75.1 (sign-off, 10 endpoints)
     - -2.8 (sign-off, FF, one scan hop)
     - a11's global route
     - 0 router violations
     - 51.57% routed
     - a12_eco.rst, a12_worst_paths.txt
   * - a13
     - 6ec3c40 (third ECO round); a12 up to its second ECO round
     - third ECO round with useful skew to the setup margin, final report,
       GDS, own checks and two whole sign-off runs (a13_signoff.txt);
       slack met, pending list emptied
     - +10.5 (sign-off, func SS; flow report +10.50)
     - 0
     - +1.1 (sign-off, FF, one scan hop)
     - a11's global route
     - 0 router violations
     - 51.61% routed
     - a13_eco.rst, a13_worst_paths.txt
   * - a14
     - 33782ce (fourth ECO round, route of the changed nets); a13
     - probe: a fourth round on a13's database, stopped 40% into the
       router's first iteration; no routed result
     - +10.50 before the round (flow report)
     - not measured
     - +1.11 before the round
     - patch's incremental global route, not reported
     - 948 at 40% of iteration 0
     - 38 cells added, 46 resized
     - a14_route_probe.rst
   * - a15
     - 9602304 up to the detailed route, 66c633f from the routed ECO
     - make signoff from a clean checkout, carried over two sessions;
       stopped in the first ECO round's route after DRT-1231 on an untouched
       scan pin
     - -126.70 (global route), -172.31 before the first ECO round
     - -69,989 (global route)
     - -69.99 (global route), -84.83 before the first ECO round
     - 0
     - 0 router violations after the detailed route
     - 1,115 cells added in the first ECO round
     - a15_clean.rst
   * - a16
     - 817dd51, with the delay cells freed for the tree stage's hold repair
       (not committed)
     - probe: the tree stage's hold repair, then a global route without
       repair; not adopted
     - -404.07 (global route, before repair; -274.23 with BUFx2)
     - -109,275 (-52,745 with BUFx2)
     - -156.75 (global route, before repair; -121.61 with BUFx2)
     - 0 after 12 extra iterations, as with BUFx2
     - not routed
     - 64,878 instances (69,758 with BUFx2)
     - a16_hold_cells.rst
   * - a17
     - 817dd51 (flow of 94e432f)
     - make signoff from a clean checkout, in one go (5 h 7 min): GDS,
       views, whole sign-off run SIGNOFF PASS (28 passed) and own checks
       passed (a17_signoff.txt)
     - +19.5 (sign-off, func SS); -126.70 at global route, +11.28 after the
       third ECO round (flow report)
     - 0 (sign-off); -69,989 at global route
     - +3.1 (sign-off, FF); -69.99 at global route
     - 0
     - 0 router violations after the detailed route and each ECO round
     - 51.67% routed; 45,738 cells (sign-off), 69,223 instances
     - a17_clean.rst
   * - b01
     - 72b0f8c, from a17's synthesized netlist
     - revision B's first full pass: outline, tree, global and detailed
       route, three ECO rounds, GDS and views; sign-off SIGNOFF FAIL (27
       passed; setup and clock slew failed); own checks and pin comparison
       passed
     - -4.98 (sign-off, func SS; 3 endpoints); -76.04 at global route
     - -6.8 (sign-off); -11,774 at global route
     - +3.3 (sign-off, FF); -42.58 at global route
     - 0, demand 23.02%
     - 0 router violations after the detailed route and each ECO round
     - 54.97% routed; 45,738 cells (sign-off), 68,784 instances
     - b01_first_pass.rst
   * - b02
     - 72b0f8c placement of b01, tree stage with ``CLOCK_MOVE_RULE=box_edge``
       (d9be116)
     - try: revision B's tree and global route with tree buffers kept between
       their loads; not adopted
     - -154.21 at global route (-158.14 before its repair, b01 -257.66)
     - -17,053 at global route (b01 -11,774)
     - -117.82 at global route (b01 -42.58)
     - 0, demand 22.96%
     - not routed
     - 55% at global route (flow report)
     - b02_tree_move.rst
   * - b03
     - 72b0f8c placement of b01, box_edge and ``CLOCK_GATE_GROUP_SINKS=600``
       (9571838)
     - try: the 4,672-register clock gate cloned into 8 copies; the balance
       script did not converge and its global route stopped (GRT-0116) in the
       tree stage; not adopted
     - -356.96 after the tree, before repair (b01 -420.69)
     - not reached
     - -172.81 after the tree, before repair (b01 -364.99)
     - not reached
     - not routed
     - not reached
     - b03_gate_clones.rst
   * - b04
     - 72b0f8c global placement of b01, ``SCAN_ORDER=branch``
       (``flow/scripts/scan_stitch.tcl``)
     - try: chains ordered by clock branch, through the global route; hold
       misses at the global route removed, setup worse on one detoured net;
       not adopted yet
     - -288.81 at global route (-178.68 before its repair)
     - -127,807 at global route
     - +12.25 at global route (no RSZ-0064)
     - 0, demand 23.32%
     - not routed
     - not measured
     - b04_scan_branches.rst
   * - b05
     - ea96381, b01's final ECO database
     - probe: a fourth ECO round with the clock slew bound at 100 ps (slow)
       and the changed-net route; 25 clock repeaters and 418 hold cells; the
       route stopped on DRT-1231 in its third iteration; no result
     - +30.79 on the round's estimate (-4.98 before)
     - not reached
     - +10.01 on the round's estimate (+3.31 before)
     - not reached
     - 1,600 after the router's second iteration; stopped
     - 1,536 cells added
     - b05_eco_round4.rst
   * - b06
     - 6fc6137, b01's third-round ECO database
     - a fourth ECO round with the register clock pin slew rule, then final,
       GDS and views; sign-off SIGNOFF FAIL (28 passed): setup and clock slew
       passed, port skew failed (54.44 ps against 50), since a repeater ahead
       of a 4,672-register clock gate moved the clock's mean 12 ps earlier
     - +5.08 (sign-off, func SS); -4.98 before the round
     - 0 (sign-off)
     - +4.1 (sign-off, FF)
     - not reported
     - 0 router violations after the round's route
     - 856 cells added, 17 resized
     - b06_eco_round4.rst
   * - b07
     - 2353163, b01's third-round ECO database
     - the fourth round again, with the clock pin rule on flops only; then
       final, GDS and views; sign-off SIGNOFF FAIL (28 passed): clock slew
       and port skew passed, setup missed by 4.91 ps on one endpoint
     - -4.91 (sign-off, func SS; 1 endpoint); -4.98 before the round
     - -4.9 (sign-off)
     - +8.8 (sign-off, FF)
     - not reported
     - 0 router violations after the round's route
     - 35 cells added
     - b07_eco_round4.rst
   * - b08
     - 23b4607, b07's final ECO database
     - the SLVT swap stage (eight cells), then final, GDS and views; sign-off
       **SIGNOFF PASS** (29 passed, lock passed, ``--record``); own checks
       and pin comparison passed
     - +6.58 (sign-off, func SS); -4.91 before the swap
     - 0 (sign-off)
     - +8.8 (sign-off, FF)
     - not reported
     - 0 (no wire changed)
     - 54.97% routed; 75,289 instances besides fillers
     - b08_slvt_swap.rst
   * - ab01
     - 6fc6137, moved to 2353163 before the ECO
     - ``make signoff`` of both levels from a clean checkout, begun; ended
       by the session's stop with B in its first ECO round and A's waiting;
       its build folder was lost
     - -76.04 (B) and -126.70 (A) at global route, as in b01 and a17
     - as in b01 and a17
     - not reached
     - 0
     - not reached
     - not reached
     - ab01_make_signoff.rst
   * - a18
     - 95cac0f (the register ring mends), a clean clone, through the third
       ECO round; 82cdc1b for the SLVT and hold stages, final, GDS and views
     - revision A of the mended RTL, ``make LEVEL=a gds views``; sign-off
       SIGNOFF FAIL (port skew of ``clk`` at SS 54.8 ps against 50), own
       checks passed
     - -54.44 at global route; -56.78 routed, before the ECO; +34.0
       (sign-off, func SS)
     - -6,629.4 at global route; 0 (sign-off)
     - -5.81 at global route; -5.43 routed; +9.7 (sign-off, FF; -9.5 in the
       sign-off before the hold stage)
     - 0
     - 0 after the detailed route and after each ECO route; sign-off's drc
       passed
     - 49,627 cells at synthesis; 74,607 placed besides fillers; 51.35%
       routed
     - a18_mended_rtl.rst
   * - b09
     - 95cac0f through the detailed route, a18's synthesized netlist; 82cdc1b
       for the first ECO round; d71ded6 for rounds 2 to 4 (passed unchanged),
       an SLVT stage and the hold stage; b89ffdb for the SLVT stage after the
       hold stage, final, GDS and views
     - revision B of the mended RTL, ``make LEVEL=b gds views``; a first
       sign-off at d71ded6 failed setup (-17.1 ps); sign-off at b89ffdb
       SIGNOFF PASS, own checks and pin comparison passed
     - -121.78 at global route; +1.07 after the first ECO round; -15.89 after
       the hold stage; +4.9 (sign-off, func SS)
     - -18,337.6 at global route; 0 (sign-off)
     - +5.89 at global route; -6.48 after the first ECO round; +7.1 (sign-off,
       FF)
     - 0
     - 0 after the detailed route and after each ECO route; sign-off's drc
       passed
     - 72,485 placed besides fillers; 54.43% routed
     - a18_mended_rtl.rst, a19_b09_late_ports.rst
   * - a19
     - 95cac0f through the third ECO round (a18's); d71ded6 for the SLVT and
       hold stages, final, GDS and views
     - revision A of the mended RTL, the port balance's late registers;
       sign-off SIGNOFF PASS, own checks passed
     - +35.55 before the hold stage; +34.4 (sign-off, func SS)
     - 0 (sign-off)
     - -8.82 before the hold stage; +7.8 (sign-off, FF)
     - 0
     - 0 after the hold stage's route; sign-off's drc passed
     - 74,614 placed besides fillers; 51.35% routed
     - a19_b09_late_ports.rst
   * - ab02
     - 0eea771, a clean clone
     - ``make signoff NUM_CORES=12`` of both levels of the mended RTL,
       begun; in revision A's detailed route at the end of the record
     - -54.44 (A) and -121.78 (B) at global route, as in a18 and b09
     - -6,629.41 (A) and -18,337.55 (B) at global route
     - not reached
     - 0
     - not reached
     - 774,839 um (A) and 768,992 um (B) of global route
     - ab02_make_signoff.rst
