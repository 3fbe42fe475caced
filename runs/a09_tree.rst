Run a09, clock tree: four trees on one placement
================================================

Run a09 began from a new placement, made by ``make place NUM_CORES=8`` from
commit c72f095 (the same netlist and flow as a08). On that placement the clock
tree stage (``do-4_1_cts``, ``flow/scripts/cts_repair.tcl``) was built four
ways, each in a build folder of its own, and each tree was then read by
``make clock-leaves`` (``flow/scripts/clock_leaves.tcl``): a fresh global
route of the tree's database, then every register's slow-corner clock arrival
against its clock's mean, leaf by leaf (a leaf is the registers on one clock
net; macros are left out).

Figures for ``clk`` (8,550 register clock pins, 859 leaves), on the
global-route estimate:

.. list-table::
   :header-rows: 1

   * - tree
     - pins within 30 ps of the mean
     - pins 50 ps or more late
     - pins more than 50 ps early
     - latest pin
     - setup / hold before repair
   * - a08's flow (commit c72f095)
     - 59.5%
     - 953
     - 366
     - +219.0
     - -190.1 / -159.2
   * - no split of nets inside the tree
     - 79.1%
     - 595
     - 42
     - +179.5
     - -355.6 / -191.8
   * - that, with tree buffers moved onto their loads (chosen)
     - 94.4%
     - 87
     - 11
     - +191.7 (3 pins)
     - -228.5 / -227.3
   * - that, with a buffer moved only where a load lies nearer its loads'
       centre
     - 64.4%
     - 663
     - 111
     - +367.9
     - -543.0 / -389.7

What the reports showed:

* a08's flow: the leaves on the far side of the largest gated branch
  (``_44962_``, 4,672 registers) were 120 to 140 ps late. The long-net split
  had put a buffer ahead of single far branches inside the tree
  (``clock_split_198`` behind ``clkbuf_4_11_0__44962_``, then five more behind
  ``clkbuf_5_23__f__44962_``), so that side of the branch was one or two
  stages deeper than the other. a08's late port register,
  ``data_to_resolve.q[91]``, hangs there.
* Without splits inside the tree the spread shrank, but a tree buffer in the
  channel at x = 189 um (``clkbuf_5_22__f__44962_``) drove 16 leaf buffers in
  the next channel, at x = 226 to 232 um, across a macro column; those leaves
  were 175 to 180 ps late. Its slowest register clock pin had 93.8 ps of slew
  (``control.record.slot[0].odd_line[109]``, the pin that missed the clock
  slew limit at TT in a08).
* Moving each tree buffer whose loads' centre lies more than 20 um away onto
  the load nearest that centre (four passes; the run's log counted 86, 61, 56
  and 56 buffers, a count that also took in buffers set again on the spot they
  already had, which the committed script no longer counts)
  put 94.4% of the pins within 30 ps of the mean. The worst register clock
  pin slew was 39.3 ps; the ten slowest clock pins are now the SRAMs' (64 to
  66 ps). Branch balancing then needed 60 gate moves up the tree instead of
  177. The three pins at +190 ps are behind ``clock_split_58`` and
  ``clock_split_59``, whose driver was moved to the other side of a macro
  column from them.
* Restricting the move to a load nearer the centre than the buffer (96 moves)
  came out worse than no move at all: branch balancing then moved gates up
  the tree onto long nets, and one gate of the record buffer
  (``control.record.slot[1].odd_gate``) saw its clock arrive at 733 ps. The
  reason was not traced further.

The figures come from single runs on one placement, and the global-route
estimate of a clock net changes with each route: a08's tree read 0 gated branches
outside 10 ps inside its own run and 51 on a fresh route of its database. The chosen
tree is the flow of the commit that adds this record
(``flow/scripts/clock_split.tcl``: ``move_to_loads``, and ``long_nets``
skipping nets whose loads are all tree buffers). Its database was built at four threads and copied into the main
build, where ``cts_hold.tcl`` and every later stage ran at twelve.

After routing (``a09_route.rst``, sign-off of a09) the chosen tree met the
clock-pin slew limit at TT (a08: 70.7 ps against 60) and cut the port skew at
SS from 119 to 68.7 ps, but seven clock pins broke the 0.32 ns slew limit at
SS (508 ps worst), all inputs of split buffers on long clock nets, among them
``clock_split_58``, whose driver the move had put across a macro column: the
move does not yet weigh the split that follows it.
