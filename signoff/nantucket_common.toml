# Nantucket-CMP: the implementation's side of sign-off that both revisions share: modes, macro
# models, crossings, inserted scan and allowed constant outputs

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's fakeram models OR each write into the old word, so we simulate our own
[[macro]]
name = "fakeram_256x128"
model = ["tb/ram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/ram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/ram/fakeram7_256x32.v"]

# Resets, each through its own synchronizer in the functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "rst_n and ring_rst_n are asynchronous: rst_n enters through the core's reset synchronizer and through the ring side's synchronizer of the core reset, ring_rst_n through the ring's"

# Ring and core handshake
[[crossing]]
scheme = "synchroniser"
from = ["control.crossing.request$*", "control.crossing.acknowledge$*"]
reason = "the 4-phase request and acknowledge, each through a two-flop synchronizer"

# Data that the handshake qualifies
# Synthesis names the held write data after the net that it drives, control.base_value.
[[crossing]]
scheme = "qualified"
from = ["control.crossing.held_address*", "control.base_value*", "control.crossing.core_snapshot*"]
reason = "the held write stays still while its request is up, and the snapshot while the acknowledge crosses back"

# Scan flops and chains come after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops are swapped for scan flops on the database before placement and stitched into chains after it"

# Token-map bits that no token reaches
[[allow]]
what = "constant_output"
names = ["out_tuser[20]", "out_tuser[21]", "out_tuser[22]", "out_tuser[23]", "out_tuser[24]", "out_tuser[25]",
  "out_tuser[26]", "out_tuser[27]", "out_tuser[28]", "out_tuser[29]", "out_tuser[30]", "out_tuser[31]"]
reason = "a token starts no later in the output than its window starts in the input, and with three hash positions the last window starts at byte 16, so no token byte lies above output byte 19"
