# Nantucket-CMP build on ORFS

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
DESIGN_JSON ?= design.json

# Level: revision A (a), or revision B (b), which is revision A's synthesized netlist in a
# shorter outline. Each has its own config.mk and build folder; B's config.mk takes A's and
# changes a few settings.
LEVEL ?= a
A_CONFIG := flow/nantucket/config.mk
B_CONFIG := flow/nantucket_b/config.mk
A_BUILD ?= build/nantucket
B_BUILD ?= build/nantucket_b
ifeq ($(LEVEL),a)
CONFIG := $(A_CONFIG)
BUILD ?= $(A_BUILD)
SIGNOFF_CONFIG := signoff/nantucket.toml
else ifeq ($(LEVEL),b)
CONFIG := $(B_CONFIG)
BUILD ?= $(B_BUILD)
SIGNOFF_CONFIG := signoff/nantucket_b.toml
else
$(error LEVEL is a or b, not $(LEVEL))
endif
RESULTS := $(BUILD)/results/asap7/nantucket/base
RTL := $(shell $(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON))

# The platform overwrites DONT_USE_CELLS, so ours goes on the command line. DFFHQx4 has no
# scan twin. Synthesis also leaves out the scan flops and clock gates, which our own
# scripts put in.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) SDF* ICG*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) DESIGN_JSON=$(DESIGN_JSON)

# Stage databases
SYNTH_ODB := $(RESULTS)/1_synth.odb
FLOORPLAN_ODB := $(RESULTS)/2_floorplan.odb
GLOBAL_PLACE_ODB := $(RESULTS)/3_3_place_gp.odb
PLACE_ODB := $(RESULTS)/3_place.odb
CTS_ODB := $(RESULTS)/4_cts.odb
GLOBAL_ROUTE_ODB := $(RESULTS)/5_1_grt.odb
ROUTE_ODB := $(RESULTS)/5_route.odb
ECO_ODB := $(RESULTS)/6_1_fill.odb
FINAL_ODB := $(RESULTS)/6_final.odb
GDS := $(RESULTS)/6_final.gds
VIEWS := $(BUILD)/views
# The checks read the globally placed database unless told otherwise (PLACED=$(PLACE_ODB))
PLACED ?= $(GLOBAL_PLACE_ODB)

# Content stamps
# Each stage waits on a stamp of its scripts and of its sections of the config, which is
# rewritten only when that content changes. An edit to a later stage's settings, or a checkout
# that only touches dates, then rebuilds nothing before it.
STAMPS := $(BUILD)/stamps
STAMP = $(PYTHON) flow/scripts/stage_stamp.py --stamp $@ --config $(A_CONFIG) \
  $(if $(filter b,$(LEVEL)),--level-config $(B_CONFIG))
BASE_SECTIONS := Nantucket-CMP revision A on ORFS,Design,Macros,Libraries and corners

.PHONY: synth floorplan global-place place cts global-route route eco final gds views signoff \
  check-own ci-flow check-floorplan early image pictures clock-leaves pins compare-pins cell-count small-picture clean FORCE

synth: $(SYNTH_ODB)
floorplan: $(FLOORPLAN_ODB)
global-place: $(GLOBAL_PLACE_ODB)
place: $(PLACE_ODB)
cts: $(CTS_ODB)
global-route: $(GLOBAL_ROUTE_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
final: $(FINAL_ODB)
gds: $(GDS)

# Synthesis
# Revision B does not synthesize: it reads revision A's synthesized netlist, which A's
# synthesis stage brings up to date first, and is rebuilt when that netlist's content changes.
A_RESULTS := $(A_BUILD)/results/asap7/nantucket/base
ifeq ($(LEVEL),a)
# Synthesis reads only the file list of design.json, whose names and contents the stamp holds,
# so an edit to the bench's part of design.json rebuilds nothing.
$(STAMPS)/synth: FORCE
	$(STAMP) --sections "$(BASE_SECTIONS),Synthesis,Clock gates and scan" \
	  $(RTL) flow/scripts/synth.tcl constraints/flow.sdc constraints/func.sdc
$(SYNTH_ODB): $(STAMPS)/synth
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth
else
$(STAMPS)/synth: FORCE
	$(MAKE) LEVEL=a BUILD=$(A_BUILD) NUM_CORES=$(NUM_CORES) synth
	$(STAMP) --sections "$(BASE_SECTIONS)" $(A_RESULTS)/1_2_yosys.v $(A_RESULTS)/1_2_yosys.sdc
$(SYNTH_ODB): $(STAMPS)/synth
	mkdir -p $(RESULTS)
	cp $(A_RESULTS)/1_2_yosys.v $(A_RESULTS)/1_2_yosys.sdc $(RESULTS)/
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-1_synth
endif

# Floorplan: scan swap, outline, macros, pins, taps and supply grid
$(STAMPS)/floorplan: FORCE
	$(STAMP) --sections "$(BASE_SECTIONS),Clock gates and scan,Floorplan" \
	  flow/scripts/scan_swap.tcl flow/scripts/core_size.py flow/nantucket/setup.tcl \
	  flow/nantucket/floorplan.tcl flow/nantucket/pins.tcl flow/nantucket/tapcell.tcl flow/nantucket/pdn.tcl
$(FLOORPLAN_ODB): $(SYNTH_ODB) $(STAMPS)/floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

# Global placement
$(STAMPS)/global-place: FORCE
	$(STAMP) --sections "$(BASE_SECTIONS),Placement" flow/scripts/supply_connect.tcl
$(GLOBAL_PLACE_ODB): $(FLOORPLAN_ODB) $(STAMPS)/global-place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Scan stitching, repair, detailed placement and setup repair
$(STAMPS)/place: FORCE
	$(STAMP) --sections "$(BASE_SECTIONS),Clock gates and scan,Placement" \
	  flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl flow/scripts/supply_connect.tcl
$(PLACE_ODB): $(GLOBAL_PLACE_ODB) $(STAMPS)/place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock trees, then setup and hold repair against them
$(STAMPS)/cts: FORCE
	$(STAMP) --sections "$(BASE_SECTIONS),Clock tree,Timing repair" \
	  flow/scripts/cts_macro_clocks.tcl flow/scripts/cts_repair.tcl flow/scripts/cts_hold.tcl flow/scripts/clock_split.tcl flow/scripts/clock_balance.tcl flow/nantucket/route.tcl constraints/flow.sdc constraints/func.sdc
$(CTS_ODB): $(PLACE_ODB) $(STAMPS)/cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-4_1_cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/scripts/cts_hold.tcl RUN_LOG_NAME_STEM=4_2_cts_hold run
	test -s $(RESULTS)/4_2_cts_hold.odb
	cp $(RESULTS)/4_2_cts_hold.odb $(CTS_ODB)

# Global route with repair
$(STAMPS)/global-route: FORCE
	$(STAMP) --sections "$(BASE_SECTIONS),Timing repair,Global route" flow/nantucket/route.tcl \
	  flow/scripts/route_congestion.tcl
$(GLOBAL_ROUTE_ODB): $(CTS_ODB) $(STAMPS)/global-route
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt

# Detailed route and fill cells
$(STAMPS)/route: FORCE
	$(STAMP) --sections "$(BASE_SECTIONS),Detailed route and finishing"
$(ROUTE_ODB): $(GLOBAL_ROUTE_ODB) $(STAMPS)/route
	$(ROUTE_TURN) $(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_3_fillcell do-5_route do-5_route.sdc

# Routed ECO: clock edits, then slew, setup and hold repair on the extracted wires, and a new
# detailed route; ECO_ROUNDS times (config.mk), each round on the one before's result and
# extraction, since each new route moves the worst setup paths by some tens of ps. A round
# without violations or clock edits passes its database unchanged. The extraction of the routed
# database runs in a session of its own, and so does each round's route
# (flow/scripts/eco_route.tcl), which starts again from the round's saved patch, with more nets
# unrouted, while the router stops on a pin without an access point. Each round's result is
# kept (6_0_eco_N), so that a build stopped in a later round goes on from it. A round after the
# first whose input meets setup passes it unchanged (ECO_ROUNDS is the most). The hold stage
# (eco.tcl with ECO_STEP=hold) then mends the last hold misses and port registers, with a
# route of the changed nets first (6_0_eco_hold), and the SLVT swap stage
# (flow/scripts/eco_vt.tcl) the last setup misses without a route, and writes 6_1_fill, in
# the place of the flow's density-fill step, which is empty on this platform.
ECO_OBJECTS := $(BUILD)/objects/asap7/nantucket/base
config_value = $(lastword $(shell sed -n 's/^export $(1) *:\?= *//p' $(A_CONFIG) $(if $(filter b,$(LEVEL)),$(B_CONFIG))))
ECO_ROUNDS := $(call config_value,ECO_ROUNDS)
ECO_HOLD_REROUTE_ATTEMPTS := $(call config_value,ECO_HOLD_REROUTE_ATTEMPTS)
ifeq ($(filter 1 2 3 4 5 6,$(ECO_ROUNDS)),)
$(error ECO_ROUNDS is a number of rounds from 1 to 6 in config.mk, not '$(ECO_ROUNDS)')
endif
ECO_ROUND_NUMBERS := $(wordlist 1,$(ECO_ROUNDS),1 2 3 4 5 6)
# round N's output: 6_0_eco_N; its input: 5_route for the first
eco_stem = 6_0_eco_$(1)
eco_input = $(if $(filter 1,$(1)),5_route,6_0_eco_$(word $(1),0 1 2 3 4 5))
eco_tag = $(if $(filter 1,$(1)),,_$(1))
# $(1) input, $(2) output, $(3) report tag, $(4) more settings for the sessions; a stage that
# wrote a patch is timed again on the constraints sourced afresh (flow/scripts/eco_report.tcl)
define ECO_ROUND
rm -f $(RESULTS)/$(2).odb $(RESULTS)/$(2).sdc $(RESULTS)/$(2)_patch.odb $(RESULTS)/$(2)_patch.sdc
ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_TAG=$(3) $(ORFS) DONT_USE_CELLS="$(DONT_USE)" $(4) \
  RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco$(3) run
attempt=1; \
until ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_TAG=$(3) ECO_ROUTE_ATTEMPT=$$attempt $(ROUTE_TURN) $(ORFS) $(4) \
    RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco$(3)_route_$$attempt run; do \
  test -e $(ECO_OBJECTS)/6_eco$(3)_retry; \
  attempt=$$((attempt + 1)); \
done
test -s $(RESULTS)/$(2).odb
test -s $(RESULTS)/$(2).sdc
test ! -e $(RESULTS)/$(2)_patch.odb || ECO_OUTPUT=$(2) ECO_TAG=$(3) $(ORFS) $(4) \
  RUN_SCRIPT=flow/scripts/eco_report.tcl RUN_LOG_NAME_STEM=6_0_eco$(3)_report run
endef

$(STAMPS)/eco: FORCE
	$(STAMP) --sections "$(BASE_SECTIONS),Timing repair,Detailed route and finishing,Routed ECO" \
	  flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_common.tcl \
	  flow/scripts/eco_clock.tcl flow/scripts/eco_report.tcl flow/scripts/spef_without.py \
	  flow/nantucket/route.tcl
$(RESULTS)/$(call eco_stem,1).odb: $(ROUTE_ODB) $(STAMPS)/eco
	ECO_STEP=extract $(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/scripts/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_extract run
	$(call ECO_ROUND,5_route,$(call eco_stem,1),)
define ECO_LATER_ROUND
$(RESULTS)/$(call eco_stem,$(1)).odb: $(RESULTS)/$(call eco_input,$(1)).odb
	$$(call ECO_ROUND,$(call eco_input,$(1)),$(call eco_stem,$(1)),$(call eco_tag,$(1)))
endef
$(foreach round,$(wordlist 2,$(ECO_ROUNDS),$(ECO_ROUND_NUMBERS)),$(eval $(call ECO_LATER_ROUND,$(round))))

# Hold stage on the last round's result: slew repair, the clock edits other than the useful
# skew (the port balance among them), setup repair of misses only and hold repair, and a route
# of the changed nets (ECO_HOLD_REROUTE_ATTEMPTS sessions, the last of them a route of every
# signal net). A database without a miss or a clock edit passes unchanged.
HOLD_ODB := $(RESULTS)/6_0_eco_hold.odb
$(STAMPS)/hold: FORCE
	$(STAMP) --sections "$(BASE_SECTIONS),Timing repair,Detailed route and finishing,Routed ECO,Hold stage" \
	  flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_common.tcl \
	  flow/scripts/eco_clock.tcl flow/scripts/eco_report.tcl flow/scripts/spef_without.py \
	  flow/nantucket/route.tcl
$(HOLD_ODB): $(RESULTS)/$(call eco_stem,$(ECO_ROUNDS)).odb $(STAMPS)/hold
	$(call ECO_ROUND,$(call eco_stem,$(ECO_ROUNDS)),6_0_eco_hold,_hold,ECO_STEP=hold ECO_REROUTE_ATTEMPTS=$(ECO_HOLD_REROUTE_ATTEMPTS))

# SLVT swap on the hold stage's result, with its extraction; it needs no route, so it comes
# last: run b09's hold stage put a hold buffer (BUFx2, 48 ps at the slow corner) on out_tready,
# which took out_tready to out_tuser[4] from +7.1 to -15.9 ps of setup
$(STAMPS)/vt: FORCE
	$(STAMP) --sections "$(BASE_SECTIONS),Threshold-voltage swap" flow/scripts/eco_vt.tcl \
	  flow/scripts/eco_common.tcl
$(ECO_ODB): $(HOLD_ODB) $(STAMPS)/vt
	rm -f $(ECO_ODB) $(RESULTS)/6_1_fill.sdc
	ECO_VT_INPUT=6_0_eco_hold ECO_VT_OUTPUT=6_1_fill $(ORFS) \
	  DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt run
	test -s $(ECO_ODB)
	test -s $(RESULTS)/6_1_fill.sdc

# Final database and report, with parasitics of every corner
$(STAMPS)/final: FORCE
	$(STAMP) --sections "$(BASE_SECTIONS),Detailed route and finishing" flow/scripts/final_timing.tcl
$(FINAL_ODB): $(ECO_ODB) $(STAMPS)/final
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-6_final.sdc do-6_report elapsed

# Stream out
$(GDS): $(FINAL_ODB)
	$(ORFS) do-gds

# Hand-off views: netlist, SDC, LEF abstract, pin file, and SPEF and Liberty for each corner
views: $(GDS)
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
	  VIEW_ODB=$(FINAL_ODB) VIEW_DIR=$(VIEWS) VIEW_CORNER=$$corner $(ORFS) \
	    RUN_SCRIPT=flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner run; \
	done
	cp $(GDS) $(VIEWS)/nantucket.gds
	for view in nantucket.v nantucket.sdc nantucket.lef nantucket.pins nantucket_slow.lib nantucket_fast.lib \
	  nantucket_slow.spef nantucket_fast.spef nantucket.gds; do test -s $(VIEWS)/$$view; done

# Pin file of a database (the final one unless PINS_ODB names another); it builds nothing
PINS_ODB ?= $(RESULTS)/6_final.odb
PINS_FILE ?= $(BUILD)/nantucket.pins
pins:
	test -s $(PINS_ODB)
	PINS_ODB=$(abspath $(PINS_ODB)) PINS_FILE=$(abspath $(PINS_FILE)) $(ORFS) \
	  RUN_SCRIPT=flow/scripts/write_pins.tcl RUN_LOG_NAME_STEM=write_pins run

# Revision B's pins against revision A's, from the pin files of both levels' views: the west,
# east and south pins unchanged, the ring pins at their x, layer and shape on B's north edge
compare-pins:
	$(PYTHON) scripts/compare_pins.py $(A_BUILD)/views/nantucket.pins $(B_BUILD)/views/nantucket.pins

# The project's own checks of what sign-off does not measure, on the final database
check-own: $(FINAL_ODB)
	$(MAKE) -k own-checks

# Both levels from a clean checkout to GDS and views, then both sign-off runs, both levels' own
# checks and the pin comparison. Revision A's synthesis runs first; then the two levels run side
# by side, each on its own half of the cores (taskset) with half the threads, and their detailed
# routes (the route stage and each ECO round's route, about 31 GB each at 12 threads) take turns
# through a lock file. With KEEP_BUILD=1 it goes on from the stages already built, which their
# content stamps hold to the checkout. RECORD=1 renews runs/signoff.csv from both sign-off runs.
HALF_CORES = $(shell echo $$(( $(NUM_CORES) / 2 > 0 ? $(NUM_CORES) / 2 : 1 )))
A_CPUS ?= 0-$(shell echo $$(( $(HALF_CORES) - 1 )))
B_CPUS ?= $(HALF_CORES)-$(shell echo $$(( 2 * $(HALF_CORES) - 1 )))
ROUTE_LOCK ?=
ROUTE_TURN = $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK))
signoff:
	$(if $(KEEP_BUILD),,rm -rf $(A_BUILD) $(B_BUILD))
	mkdir -p build
	$(MAKE) LEVEL=a synth NUM_CORES=$(NUM_CORES)
	status=0; \
	taskset -c $(A_CPUS) $(MAKE) LEVEL=a gds views NUM_CORES=$(HALF_CORES) ROUTE_LOCK=$(abspath build/route.lock) \
	  > build/signoff_a.log 2>&1 & a_job=$$!; \
	taskset -c $(B_CPUS) $(MAKE) LEVEL=b gds views NUM_CORES=$(HALF_CORES) ROUTE_LOCK=$(abspath build/route.lock) \
	  > build/signoff_b.log 2>&1 & b_job=$$!; \
	wait $$a_job || { status=1; echo "revision A's build failed, see build/signoff_a.log"; }; \
	wait $$b_job || { status=1; echo "revision B's build failed, see build/signoff_b.log"; }; \
	test $$status -eq 0
	status=0; \
	signoff run signoff/nantucket.toml -j $(NUM_CORES) $(if $(RECORD),--record) || status=1; \
	signoff run signoff/nantucket_b.toml -j $(NUM_CORES) $(if $(RECORD),--record) || status=1; \
	$(MAKE) LEVEL=a check-own || status=1; \
	$(MAKE) LEVEL=b check-own || status=1; \
	$(MAKE) compare-pins || status=1; \
	exit $$status

# Continuous integration: through global placement, then each mode's constraints and the layout
CHECK_CONSTRAINTS = CHECK_ODB=$(GLOBAL_PLACE_ODB) CHECK_SDC=constraints/$(1).sdc CHECK_ENDPOINTS=$(2) \
  $(ORFS) RUN_SCRIPT=flow/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_$(1) run
ci-flow: $(GLOBAL_PLACE_ODB)
	$(call CHECK_CONSTRAINTS,flow,1)
	$(call CHECK_CONSTRAINTS,func,1)
	$(call CHECK_CONSTRAINTS,shift,0)
	CHECK_ODB=$(GLOBAL_PLACE_ODB) $(ORFS) RUN_SCRIPT=flow/scripts/check_layout.tcl RUN_LOG_NAME_STEM=check_layout run

# Floorplan and scan targets on the placed database
check-floorplan: $(PLACED)
	CHECK_ODB=$(PLACED) CHECK_DEF=$(BUILD)/placed.def $(ORFS) \
	  RUN_SCRIPT=flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def run
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/placed.def --config $(A_CONFIG) --level $(LEVEL)

# Sign-off's early checks of constraints and taps
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

# Picture of the placed layout
image: $(PLACED)
	IMAGE_ODB=$(PLACED) IMAGE_PNG=$(BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/scripts/save_image.tcl </dev/null

# Pictures of the routed layout and its congestion, and the worst paths
# Instances of a database by kind: logic, port, repair and hold buffers, clock tree, taps, macros
CELL_ODB ?= $(FINAL_ODB)
cell-count:
	test -s $(CELL_ODB)
	CELL_ODB=$(abspath $(CELL_ODB)) openroad -no_init -exit flow/scripts/cell_count.tcl

# The README's small layout picture, scaled from a routed picture of `make pictures` (ImageMagick)
SMALL_PICTURE_SOURCE ?= $(BUILD)/routed.png
SMALL_PICTURE ?= runs/layout_small.png
small-picture:
	test -s $(SMALL_PICTURE_SOURCE)
	convert $(SMALL_PICTURE_SOURCE) -resize 440x \
	  -set comment "Scaled by make small-picture from $(notdir $(SMALL_PICTURE_SOURCE))" $(SMALL_PICTURE)

pictures: $(FINAL_ODB)
	PICTURE_DIR=$(abspath $(BUILD)) $(ORFS) RUN_SCRIPT=flow/scripts/save_pictures.tcl \
	  RUN_LOG_NAME_STEM=pictures run

# Clock arrivals of every register against its clock's mean, leaf by leaf, on a global route
CLOCK_ODB ?= $(RESULTS)/4_1_cts.odb
CLOCK_SDC ?= $(RESULTS)/4_cts.sdc
CLOCK_LEAVES_LOG ?= clock_leaves
clock-leaves: $(CLOCK_ODB)
	CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_SDC=$(abspath $(CLOCK_SDC)) $(ORFS) \
	  RUN_SCRIPT=flow/scripts/clock_leaves.tcl RUN_LOG_NAME_STEM=$(CLOCK_LEAVES_LOG) run

clean:
	rm -rf $(BUILD)

# Own checks
# Each target runs one of our own scripts and fails when its check fails, or when its input
# is missing. By default they read the routed revision A, and OWN_ODB or OWN_NETLIST point them
# at another stage or build. They build nothing: check-own builds the final database first.
# (With the database as a prerequisite, pointing OWN_ODB at another build's final database
# made make rebuild that build's routed ECO, whose target the path is.)
OWN_ODB ?= $(RESULTS)/6_final.odb
OWN_NETLIST ?= $(RESULTS)/6_final.v
OWN_WORK := $(BUILD)/own_checks
# Revision A's plan is 50% at routing, and revision B's outline is drawn for 55% (within one point)
UTILIZATION_TARGET ?= $(if $(filter b,$(LEVEL)),55,50)
# percent points either side of the target
UTILIZATION_TOLERANCE ?= $(if $(filter b,$(LEVEL)),1,2)

.PHONY: own-checks own-four-state own-four-state-netlist own-scan-flush own-utilization own-vt-share own-clock-tree

own-checks: own-four-state own-four-state-netlist own-scan-flush own-utilization own-vt-share own-clock-tree

own-four-state: $(RTL)
	$(PYTHON) scripts/four_state.py --work $(OWN_WORK)/four_state

own-four-state-netlist:
	$(PYTHON) scripts/four_state.py $(OWN_NETLIST) --work $(OWN_WORK)/four_state_netlist

own-scan-flush:
	$(PYTHON) scripts/scan_flush.py $(OWN_NETLIST) --work $(OWN_WORK)/scan_flush

own-utilization:
	$(PYTHON) scripts/utilization.py $(OWN_ODB) --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE)

own-vt-share:
	$(PYTHON) scripts/vt_share.py $(OWN_ODB)

own-clock-tree:
	$(PYTHON) scripts/clock_tree.py $(OWN_ODB)
