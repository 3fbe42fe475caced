# Nantucket-CMP revision A on ORFS

export PLATFORM = asap7
export DESIGN_NAME = nantucket
export DESIGN_NICKNAME = nantucket

FLOW_DIR := flow/nantucket
SCRIPT_DIR := flow/scripts

# Design
export DESIGN_JSON ?= design.json
export VERILOG_FILES ?= $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON))
export SDC_FILE = constraints/flow.sdc
# ORFS unsets SDC_FILE before the clock tree stage, which reads the constraints again
export NANTUCKET_SDC = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setup.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(SCRIPT_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Clock gates and scan
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
export SCAN_ENABLE_PORT = scan_en
# reset synchronizers, kept off the chains
export SCAN_EXCLUDE = core_reset.* ring_reset.* core_reset_ring.*

# Floorplan
export DIE_AREA := $(shell python3 $(SCRIPT_DIR)/core_size.py die)
export CORE_AREA := $(shell python3 $(SCRIPT_DIR)/core_size.py core)
# The west and east stream pins are spread over revision A's core height in both revisions
# (flow/nantucket/pins.tcl), so that revision B keeps them where revision A has them.
export PIN_CORE_HEIGHT := $(shell python3 $(SCRIPT_DIR)/core_size.py core-height --level a)
export PRE_FLOORPLAN_TCL = $(SCRIPT_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
# macro keep-outs, um
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SCRIPT_DIR)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPT_DIR)/place_repair.tcl
# chains stitched on the globally placed database, ahead of repair
export PRE_RESIZE_TCL = $(SCRIPT_DIR)/scan_stitch.tcl

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(SCRIPT_DIR)/cts_macro_clocks.tcl
export POST_CTS_TCL = $(SCRIPT_DIR)/cts_repair.tcl
# repair runs in our own hook, after the constraints are read against the tree
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
# hold margin, ps
export HOLD_SLACK_MARGIN = 15

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SCRIPT_DIR)/route_congestion.tcl

# Detailed route and finishing
export POST_FINAL_REPORT_TCL = $(SCRIPT_DIR)/final_timing.tcl

# Threshold-voltage swap
# After the hold stage, cells of the worst setup paths go to their SLVT twins, which needs no
# route (flow/scripts/eco_vt.tcl), while an endpoint at the slow corner has less than this
# setup margin (ps); a swap that takes the fast corner's worst hold below the smaller of the
# floor (ps) and its value before is undone. Run b07 missed by 4.91 ps after its last route,
# and eight swaps brought it to +6.58 ps on its extraction.
export ECO_VT_SETUP_MARGIN = 5
export ECO_VT_HOLD_FLOOR = 3
export ECO_VT_MAX_SWAPS = 40

# Routed ECO
# Repair on the extracted wires of the routed database (flow/scripts/eco.tcl), with margins in
# ps for setup and hold and in percent for slew and capacitance. The new detailed route of
# every signal net moved the worst setup paths by up to 38 ps in run a08 (repaired to +5.1 ps,
# routed at -32.9 ps), so setup is repaired with 30 ps to spare.
export ECO_SETUP_SLACK_MARGIN = 30
# The new route moved the worst hold path of run a12's second round, a scan hop into a leaf
# that its clock edits had delayed, from +5.0 to -2.8 ps at the fast corner.
export ECO_HOLD_SLACK_MARGIN = 10
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# Nets whose global route misses a pin, which the repair leaves as they are (at most)
export ECO_SKIP_NET_LIMIT = 50
# Clock edits before the repair (flow/scripts/eco_clock.tcl). The slew bound is Liberty's
# max_transition of the ASAP7 cells, 320 ps, less ECO_SLEW_MARGIN. Port registers of a leaf
# that come more than the tolerance (ps, slow corner) before their clock's mean latency get
# delay buffers; a port register more than the tolerance after the mean is fed from higher up
# its branch of the tree. The ports of clocks and resets, and scan_en and test_mode, which the
# functional mode holds by case analysis, have no port budget and are left out; scan_in and scan_out have
# budgets in the functional mode (constraints/func.sdc). With them, the ECO finds the same 622
# port registers of clk as sign-off's port-skew check on run a12's final database, and the same
# worst, control.record.header_pending at -44.1 ps; without them it found 599.
export ECO_CLOCK_SLEW_LIMIT = 320
# Sign-off's clock pin slew limit (60 ps at the typical corner), which the register clock pins
# are held to at the slow corner, less ECO_SLEW_MARGIN (flow/scripts/eco_clock.tcl)
export ECO_CLOCK_SINK_SLEW_LIMIT = 60
export ECO_PORT_SKEW_TOLERANCE = 20
export ECO_PORT_SKEW_SKIP = clk ring_clk rst_n ring_rst_n scan_en test_mode
# Leaves whose registers capture with less setup slack than this margin (ps) get delay ahead
# of their driver, enough to bring the worst to it, as far as their launches keep as much and
# their data inputs keep ECO_HOLD_SLACK_MARGIN of hold. It equals the repair's setup margin,
# since the new route moves the paths that the edits leave alone as much as the repaired ones.
export ECO_USEFUL_SKEW_MARGIN = 30
# New route of a round (flow/scripts/eco_route.tcl): the nets of changed cells and of the runs of
# abutting cells (gaps up to this many um) that hold them, then the nets that the router names,
# and every signal net in the last of the attempts. One attempt routes every signal net at once.
# In run a15's first round the route of the changed nets was no faster than a full route, and
# in its third iteration, after 1 h 17 min, it stopped on an untouched scan pin without an
# access point (DRT-1231), so every round routes every signal net.
export ECO_REROUTE_GAP = 0
export ECO_REROUTE_ATTEMPTS = 1
# Rounds, each on the result of the one before (the Makefile's routed ECO), at most: a round
# after the first whose input meets setup at every corner passes it unchanged
export ECO_ROUNDS = 3

# Hold stage
# After the last round (eco.tcl with ECO_STEP=hold), on the constraints sourced afresh: slew
# repair, the clock edits other than the useful skew (clock slew and the port balance, early
# and late port registers), setup repair of misses only and hold repair, then a route of the
# changed nets and of the cells that abut them, again with the nets that the router names,
# and every signal net in the last session. Run a18's last round left two scan_in paths short
# of hold at the fast corner (sign-off -9.5 and -1.7 ps), which the flow had read on the
# constraints written after the tree stage, and three port registers 51 to 55 ps late.
export ECO_HOLD_REROUTE_ATTEMPTS = 3
