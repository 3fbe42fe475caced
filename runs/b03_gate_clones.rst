Run b03: the largest clock gate cloned by location (a try, stopped in the tree stage)
=====================================================================================

The question
------------

In revision A's signed-off run (a17) one stage clock gate of the synthesized
netlist, ``_86390_``, drives 4,672 registers spread over the whole band. Its
branch was the longest of the ``clk`` tree, and the tree builder's latency
balancing and ``flow/scripts/clock_balance.tcl`` padded every other branch to
it: the ungated registers sat behind nine BUFx12 delay buffers, about 585 ps
from the clock port at SS, and with 5% OCV on clock paths that part at the
port, a17's worst setup path lost about 56 ps to the derate. The try asked
whether cloning that gate into copies, each at the centre of its own group of
registers, shortens the branch and with it the padding of all the others, in
revision B's rebuilt tree.

What was run
------------

Revision B's placed database ``3_place.odb`` of run b01 was copied into a
separate build folder, and the tree stage and the global route were run on it
as the Makefile runs them, at 2 threads, with two settings:

* ``CLOCK_MOVE_RULE = box_edge`` (``flow/scripts/clock_split.tcl``, the rule
  of run b02: a tree buffer moves onto its loads only when it lies outside
  their bounding box);
* ``CLOCK_GATE_GROUP_SINKS = 600`` (``flow/scripts/cts_macro_clocks.tcl``,
  commit 9571838): a clock gate with more sinks is cloned, its sinks bisected
  by location until no group has more than 600.

Result
------

The gate ``_86390_`` was split into 8 copies of 584 sinks each (FLW-0947).
The tree builder's latency balancing then inserted far fewer delay buffers, and
the tree stage's slack before repair, on placement parasitics, was -356.96 ps
setup and -172.81 ps hold, against -420.69 ps and -364.99 ps in run b01.

The branch balancing of ``flow/scripts/clock_balance.tcl`` did not converge.
With the big branch split, its reference became the ungated register tree
(737 registers at 467.7 ps), which the script does not edit, and in each of
eight rounds it corrected 37 to 65 branches while the median of all branches
moved between 474 and 510 ps (FLW-0951, FLW-0953). The incremental global
route of the ninth round then ended with congestion (GRT-0116, after
GRT-0704), which stopped the tree stage. No global route of the block, and
no timing on it, was obtained.

Decision
--------

Not adopted. Neither level sets ``CLOCK_GATE_GROUP_SINKS``. A further try
needs the balance script to accept a reference that it cannot edit, or to
take the clones' mean as the reference, before the effect on the global route
can be judged. The cloned gates were not run through equivalence.

The run left no routed or globally routed database, so this record has no
layout picture, congestion picture or worst paths.
