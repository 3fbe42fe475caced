Run b01: revision B's first full pass
=====================================

What was run
------------

Revision B's flow at commit 72b0f8c (``flow/nantucket_b/config.mk``: revision
A's settings with the outline of ``flow/scripts/core_size.py --level b``, die
308.34 x 146.88 um, core 304.02 x 142.56 um, 528 rows), in a clone under
/var/cache with its own build folder, 12 threads, from revision A's
synthesized netlist of run a17 (``1_2_yosys.v`` of a17's build, whose
synthesis stamp matched the checkout): ``make LEVEL=b global-route``, then
``make LEVEL=b gds views``. Sign-off, the own checks, the pin file and the
pin comparison then ran from the working checkout on the run's results:
``signoff run signoff/nantucket_b.toml -D build=... -D a_build=... -j 11
--record`` with revision A's a17 build as ``a_build`` (its synthesized
netlist is ``files.synth`` and its final database the ``[frozen]`` start).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures (flow's own logs and reports; setup at the slow corner, hold at the fast one, ps)
   * - synthesis netlist read, floorplan
     - 22:40 (started 22:38)
     - 1_synth from A's netlist; outline as planned
   * - global placement, scan stitch, repair, detailed placement
     - 22:50
     - design area 22,234 um2 (51% in ORFS's count)
   * - tree and its repair
     - 23:02
     - before repair setup -420.69, hold -364.99; 180 balance delay buffers,
       18 gates moved up the tree, 129 tree buffer moves; 8,881 hold buffers;
       after repair setup -0.82, hold +11.14 (placement parasitics)
   * - global route and its repair
     - 23:39 (36 min 45 s)
     - demand 23.02%, 792,709 um, no overflow; before repair setup -257.66
       (TNS -82,017, 736 endpoints), hold -113.33; repair 1,650 s, 249 hold
       buffers, RSZ-0064; after it setup -76.04 (TNS -11,773.5), hold -42.58;
       design area 23,696 um2 (55%)
   * - detailed route
     - 00:25 (45 min 37 s, peak 30.2 GB)
     - 27,653 violations after iteration 0, 0 at the end
   * - ECO round 1 (repair, then a route of every signal net)
     - 01:27
     - before setup -94.33, hold -24.18; clock edits: 3 repeaters, 110
       delay buffers ahead of 33 leaves for port skew, 136 ahead of 63
       leaves for setup; 1,104 cells added, 620 resized; repair estimate
       setup +20.47, hold +10.05; route 0 violations; after setup -76.47,
       hold +2.20
   * - ECO round 2
     - 02:27
     - repair estimate setup +29.78, hold +10.01; 168 cells added, 273
       resized; route 0 violations; after setup -7.73, hold -2.05
   * - ECO round 3
     - 03:27
     - clock edits: 6 delay buffers ahead of 6 leaves for port skew, 19
       ahead of 19 leaves for setup; 148 cells added, 9 resized; repair
       estimate setup +30.34, hold +10.01; route 0 violations; after setup
       -4.98, hold +3.31
   * - final report, GDS, views
     - 03:33
     - flow report after the third round: setup -4.98, hold +3.31

The make took 4 h 55 min from the netlist to the views (22:38 to 03:33), of
which the three ECO rounds took 3 h 2 min, each round's route of every signal
net about 55 min.

In the first round the repair reached +20.47 ps on its estimate and the new
route ended at -76.47 ps: the worst path after it (a timing report of the
round's database with its extraction) passes ``place11108``, a BUFx10 with 52
loads and 61 fF, and the OA211x2 behind it took 188 ps on its newly routed
input net. The second and third rounds, each repaired with 30 ps to spare,
came out at -7.73 and -4.98 ps.

Sign-off
--------

``signoff run signoff/nantucket_b.toml`` on the final database
(``b01_signoff.txt``): **SIGNOFF FAIL**, 27 passed; failed: slack and clocks;
not applicable: antenna, rebuilt, levels, faults, record. Lock, equiv (B's
final netlist against A's synthesized netlist, with ``scan_en`` = 0 and
``test_mode`` = 0), rtl, frozen (ports and the pins of the three kept edges
against a17's final database; the 98 ring pins excepted), bench, gatesim,
mutants, coverage, crossings, drc, lvs, grid, ir, routing, electrical and
goals passed.

* setup, func, SS: **-4.98 ps**, ``control.record.append_line[1]`` to
  ``control.record.queue[7]``, 3 of 19,598 endpoints miss, by 6.8 ps in all
  (``b01_worst_paths.txt``). Output setup +45.8 ps. Shift mode +5.18 ns.
* hold: +15.7 ps at SS, +13.1 ps at TT, +3.3 ps at FF (a scan hop into
  ``control.record.queue[73]``).
* clock slew at TT: **130.72 ps** against 60, at
  ``compare.beat_data[87]``, 4 of 9,037 clock pins over, in both modes.
* port skew: 40.9 ps at SS for ``clk`` (624 port registers, against 50),
  10.4 ps for ``ring_clk``.
* static IR drop: 1.14% on VDD, 1.16% on VSS.
* die area 45,289 um2 (goal 44,900 to 45,400), core 43,341 um2, cell area
  8,887.5 um2, wire 671,632 um, power 113.85 mW, 45,738 cells (size check).

Both misses are the routed ECO's to close: the setup miss is 5 ps on three
endpoints of the record queue, and the clock slew is on a clock net whose four
pins see 130.7 ps at TT, which the ECO's clock edits did not repeat since its
slew bound is Liberty's 320 ps less 10 ps at the slow corner
(``ECO_CLOCK_SLEW_LIMIT``), not sign-off's 60 ps at TT. The net, read from
the final netlist afterwards, is the leaf ``clknet_leaf_342__44962_`` of the
largest gated branch: one BUFx12 drives ``compare.beat_data[80]``, ``[85]``,
``[87]`` and ``[150]``, ``dictionary.bank_line[80]`` and ``[209]`` and a
dummy load, registers of two stages that the placement put apart; its
length was not measured.

Own checks and the pin comparison
---------------------------------

``make LEVEL=b own-checks`` on the final database and netlist: all passed.
Four-state simulation of the RTL and of the routed netlist (657 cycles, no
unknown control output); scan flush through every chain of the routed netlist
(16 chains, 9,033 flops, lengths 485 to 570, none failed); utilization
54.97% (standard cells 8,887.49, taps 188.26, macros 14,747.04 um2 of a
43,341.09 um2 core; target 55 within one point); SLVT 10.41% of 68,784 cells;
clock trees: ``clk`` 8,564 sinks, 2,391 tree buffers, insertion 473.9 to
700.0 ps at the slow corner (placement parasitics).

The pin file written from the final database (``make LEVEL=b pins``) against
revision A's, written from a17's final database, with
``scripts/compare_pins.py``: PASS, 259 west, 347 east, 38 south and 98 north
pins and 2 supply pins compared, B's north edge at y 146.88 um.

Pictures: ``b01_routed.png`` (final), ``b01_grt_placed.png`` and
``b01_grt_congestion.png`` (global route); worst paths at the global route in
``b01_grt_worst_paths.txt``.

Against revision A (a17)
------------------------

.. list-table::
   :header-rows: 1

   * -
     - a17 (A)
     - b01 (B)
   * - global route, after its repair: setup, TNS, hold
     - -126.70, -69,989, -69.99
     - -76.04, -11,774, -42.58
   * - routed, before the first ECO round: setup, hold
     - -172.31, -84.83
     - -94.33, -24.18
   * - after the third round (flow report): setup, hold
     - +11.28, +3.11
     - -4.98, +3.31
   * - sign-off setup (func, SS); hold SS / TT / FF
     - +19.5; +11.8 / +13.9 / +3.1
     - -4.98; +15.7 / +13.1 / +3.3
   * - port skew; clock slew at TT; IR drop
     - 27.1 ps; 35.6 ps; 1.17%
     - 40.9 ps; 130.7 ps; 1.16%
   * - routed utilization
     - 51.67%
     - 54.97%
