# Nantucket-CMP revision A: the implementation's side of sign-off
include = ["signoff/nantucket.limits.toml", "signoff/nantucket_common.toml"]
design = "design.json"
# a flat block of about 60,000 cells takes the tools three times their usual time
patience = 3

# The flow's build folder; -D build=FOLDER judges another run's results
[vars]
build = "build/nantucket"

[files]
synth = "$build/results/asap7/nantucket/base/1_2_yosys.v"
odb = "$build/results/asap7/nantucket/base/6_final.odb"
gds = "$build/results/asap7/nantucket/base/6_final.gds"
