# Nantucket-CMP revision B: the implementation's side of sign-off
# Revision A's logic in a shorter outline. Every check runs as for revision A, on revision B's
# final database; equiv proves B's final netlist equal to revision A's synthesized netlist.
include = ["signoff/nantucket_b.limits.toml", "signoff/nantucket_common.toml"]
design = "design.json"
# a flat block of about 60,000 cells takes the tools three times their usual time
patience = 3

# The flow's build folders, revision B's and revision A's, whose synthesized netlist B starts
# from; -D build=FOLDER -D a_build=FOLDER judge another run's results
[vars]
build = "build/nantucket_b"
a_build = "build/nantucket"

[files]
synth = "$a_build/results/asap7/nantucket/base/1_2_yosys.v"
odb = "$build/results/asap7/nantucket/base/6_final.odb"
gds = "$build/results/asap7/nantucket/base/6_final.gds"

# What the specification freezes, held against revision A's final database: the ports, and the
# pins of the west, east and south edges, in place, layer, shape and order. The ring pins move to
# the new north edge, so their shapes differ and are left out here; the project's pin comparison
# (scripts/compare_pins.py) holds their x, layer and shape. The logic is not kept here: the frozen
# check counts every register whose scan input moved as changed, and revision B stitches its
# chains again by location, the scan order being free. equiv proves revision B's final netlist
# equal to revision A's synthesized netlist (files.synth), register by register.
[frozen]
start = "$a_build/results/asap7/nantucket/base/6_final.odb"
keep = ["pins", "pin_order", "ports"]
except = ["ring_in_valid", "ring_in_frame*", "ring_out_valid", "ring_out_frame*"]
reason = "the ring pins keep their x, layer and shape but lie on revision B's lower north edge"
