Run b06: a fourth ECO round on b01 with sign-off's clock pin slew limit
=======================================================================

The question
------------

Run b01 (revision B) missed sign-off by 4.98 ps of setup on three endpoints
of the record queue and by 130.72 ps of clock slew at TT (limit 60) on four
register clock pins of one leaf, ``clknet_leaf_342__44962_``. That leaf
drives four registers at x = 142 um and two at x = 182 um, next to its
driver; its routed wire goes north round a macro and back (about 120 um), so
its far pins see 130 to 134 ps at every corner, bound by the wire. The ECO's
slew bound of 320 ps less 10% did not catch it. Commit 6fc6137 added a rule
to the ECO's clock edits: register clock pins whose slew at the slow corner is
over ``ECO_CLOCK_SINK_SLEW_LIMIT`` (60 ps, sign-off's limit) less 10% get a
repeater at their centre; and it made the number of ECO rounds a setting,
four for revision B. b06 asks whether that fourth round closes both misses.

What was run
------------

b01's third-round result (``6_1_fill.odb``, its ``.sdc`` and extraction),
copied into a separate build folder as ``6_0_eco_3``, and the fourth round
run on it from a clone of 6fc6137, as the Makefile's fourth round runs it
(``ECO_INPUT=6_0_eco_3``, ``ECO_OUTPUT=6_1_fill``, ``ECO_TAG=_4``), at 12
threads; then the final report, GDS and views as ``make`` runs them. The
stages before it are b01's, built at 72b0f8c; the flow's scripts for those
stages changed since only by settings that neither level sets.

Sign-off: ``signoff run signoff/nantucket_b.toml -D build=<b06's build> -D
a_build=<a17's build> -j 8`` from the working checkout at c78b594, without
``--record`` (``b06_signoff.txt``).

Figures
-------

* before the round: setup -4.98 ps, hold +3.31 ps at FF (flow report).
* clock edits: the new rule found two nets over 54.0 ps at the slow corner,
  the leaf above (4 pins up to 133.5 ps) and ``clknet_leaf_12_clk`` (one
  pin, 106.4 ps: the clock pin of the clock gate ``_86390_``, which gates
  4,672 registers); the worst of the other register clock pins was 46.4 ps.
  One repeater each, one delay buffer for port skew and 16 for setup, 38
  clock nets changed.
* repair: 856 cells added (835 of them BUFx2 in RVT for hold), 17 resized,
  2,377 nets changed; 4 min 16 s.
* route of every signal net: 30,111 violations after the first iteration,
  3,658 after the second, 0 at the end; 59 min 53 s of detailed route at 12
  threads, beside the start of a ``make signoff`` (the machine was
  oversubscribed in that hour).
* after the round (flow report): setup **+5.08 ps**, hold **+4.13 ps** at FF.

Sign-off: **SIGNOFF FAIL**, 28 passed; failed: clocks and record.

* setup func SS: **+5.08 ps**, ``control.record.append_line[1]`` to
  ``control.record.queue[7]`` (``b06_worst_paths.txt``); output setup
  +32.5 ps; shift +5.18 ns.
* hold: +16.5 ps at SS, +13.1 ps at TT, +4.1 ps at FF.
* clock slew at TT: **35.59 ps** (limit 60), 0 of 9,037 pins over: the
  leaf's miss is gone.
* port skew of ``clk``: **54.44 ps** at SS against 50 (53.84 at TT, 51.85
  at FF), one of 624 port registers over, ``east.slot[340]``, 625.6 ps
  against a mean of 571.2 ps. In b01 the mean was 583.2 ps and that
  register 624.1 ps (+40.9). Comparing the two sign-off runs' latencies at
  SS pin by pin: exactly the 4,672 registers behind ``_86390_`` came 15 ps
  or more earlier, and the mean fell by 12.04 ps. The repeater ahead of the
  gate shortened its slow clock edge; sign-off's clock pin check does not
  list clock gates' pins (none in b01's), so that edit served nothing.
* record: no row for revision B in ``runs/signoff.csv``, since the run was
  made without ``--record``.
* IR drop 1.14% (VDD), 1.16% (VSS); die area 45,289 um2; cell area 8,950.3
  um2; wire 674,950 um; power 113.91 mW. Everything else passed, among it
  equiv, frozen, drc, lvs, gatesim, rtl, electrical and goals.

Outcome
-------

The fourth round closed setup and the clock slew, and the clock edit ahead
of the gate broke the port skew. Commit 2353163 takes clock gates out of the
rule (flops and latches only). Run b07 repeats the fourth round with it.

Pictures: ``b06_routed.png`` (final). The placement and global route are
b01's; its pictures are ``b01_grt_placed.png`` and ``b01_grt_congestion.png``.
