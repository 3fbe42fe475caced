Run a02: global placement at three hash positions
=================================================

The CI flow (``make ci-flow``) run on commit 6d19ab9 in a fresh clone, with 4
threads, after ``HASH_POSITIONS`` was set to 3. It stops at global placement,
before timing repair, so its slack is the placer's own view with ideal clocks
and wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - figure
     - a01 (4 positions, after repair)
     - a02 (3 positions, before repair)
   * - cells at synthesis
     - 53,688
     - 50,547
   * - logic cells placed
     - 52,955
     - 50,649
   * - worst setup slack at SS
     - +3.8 ps
     - -32.2 ps
   * - total negative slack
     - 0
     - -1,386 ps
   * - utilization
     - 48.8%
     - 48.1%

The worst slack before repair is within the 50 ps (5% of the period) that the
trial placement allows. In a01 the repair after detailed placement took the
worst slack from -18.3 ps to +3.8 ps; a02 has not been through that repair. The constraint checks of all three SDC
files, the layout checks, ``signoff run --early`` (lock, placement, constrained,
exceptions, sdc) and the floorplan script all passed in the same run. The
whole CI sequence took about 17 minutes at 4 threads.
