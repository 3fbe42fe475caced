# Test of the routed ECO's guard (flow/scripts/eco.tcl) on a small block
# ORFS's own gcd example at a clock that it cannot meet, so that the ECO has violations to
# repair, with the project's ECO settings. The test reroutes it once as the flow does and once
# with the detailed router stopped after its first iteration, which must leave more violations
# than the full route and so stop the ECO with FLW-0963 (tests/eco_guard/run.sh).

export PLATFORM = asap7
export DESIGN_NAME = gcd
export DESIGN_NICKNAME = eco_guard
export VERILOG_FILES = $(sort $(wildcard $(DESIGN_HOME)/src/gcd/*.v))
export SDC_FILE = tests/eco_guard/gcd.sdc

export CORE_UTILIZATION = 55
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 0.5
export PLACE_DENSITY = 0.65
export SKIP_LAST_GASP = 1

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

export PRE_GLOBAL_ROUTE_TCL = flow/nantucket/route.tcl

export ECO_SETUP_SLACK_MARGIN = 30
export ECO_HOLD_SLACK_MARGIN = 10
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# Nets whose global route misses a pin, which the repair leaves as they are (at most)
export ECO_SKIP_NET_LIMIT = 50
export ECO_CLOCK_SLEW_LIMIT = 320
export ECO_PORT_SKEW_TOLERANCE = 20
export ECO_PORT_SKEW_SKIP = clk reset
export ECO_USEFUL_SKEW_MARGIN = 30
export ECO_REROUTE_GAP = 0
export ECO_REROUTE_ATTEMPTS = 4
