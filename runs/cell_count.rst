Cell count and HASH_POSITIONS
=============================

The specification plans about 50,000 placed cells and lets the number of hash
positions per beat move between 2 and 4. We synthesized the full RTL at each
setting with the project's synthesis script (``make synth``, ASAP7 LVT, RVT and
SLVT, inferred stage clock gates, macros as black boxes) and counted the mapped
cells in ``synth_stat.txt``. The count includes the 14 macros.

.. list-table::
   :header-rows: 1

   * - HASH_POSITIONS
     - windows at bytes
     - cells after synthesis
     - area (um2, macros included)
   * - 4
     - 0, 8, 16, 24
     - 53,688
     - 21,692
   * - 3
     - 0, 8, 16
     - 49,727
     - 20,876
   * - 2
     - 0, 16
     - 47,640
     - 20,625

Placement changes the count little: at 4 positions the placed database held
52,955 logic cells, 56 tie cells and 6,722 taps (run a01), about 1% below the
synthesized count. Three positions therefore come nearest the planned 50,000
placed cells, and ``HASH_POSITIONS`` is set to 3. With no window at byte 24 no
match can continue into the next beat, and the window at byte 16 compares all
16 bytes to the end of the beat. Throughput stays 32 bytes per cycle.

At commit 6d19ab9, with ``HASH_POSITIONS`` at 3 and the sketch write fix in,
synthesis gave 50,547 cells and global placement 50,649 logic cells, 68 tie
cells and 6,722 taps (the CI flow run of that commit, 4 threads), 1.3% above
the plan.

The counts at 3 and 2 positions in the table come from ``make synth`` with
``VERILOG_TOP_PARAMS="HASH_POSITIONS 3"`` (and 2) in folders of their own, on
the RTL of commit f4ecd54.
