# Nantucket-CMP build on ORFS

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON ?= python3
BUILD ?= build/nantucket
DESIGN_JSON ?= design.json

CONFIG := flow/nantucket/config.mk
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
# The checks read the globally placed database unless told otherwise (PLACED=$(PLACE_ODB))
PLACED ?= $(GLOBAL_PLACE_ODB)

.PHONY: synth floorplan global-place place ci-flow check-floorplan early image clean

synth: $(SYNTH_ODB)
floorplan: $(FLOORPLAN_ODB)
global-place: $(GLOBAL_PLACE_ODB)
place: $(PLACE_ODB)

# Synthesis
$(SYNTH_ODB): $(RTL) $(DESIGN_JSON) $(CONFIG) flow/scripts/synth.tcl constraints/flow.sdc constraints/func.sdc
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

# Floorplan: scan swap, outline, macros, pins, taps and supply grid
FLOORPLAN_SCRIPTS := flow/scripts/scan_swap.tcl flow/scripts/core_size.py flow/nantucket/setup.tcl \
  flow/nantucket/floorplan.tcl flow/nantucket/pins.tcl flow/nantucket/tapcell.tcl flow/nantucket/pdn.tcl
$(FLOORPLAN_ODB): $(SYNTH_ODB) $(FLOORPLAN_SCRIPTS)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

# Global placement
$(GLOBAL_PLACE_ODB): $(FLOORPLAN_ODB) flow/scripts/supply_connect.tcl
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair, detailed placement and setup repair
$(PLACE_ODB): $(GLOBAL_PLACE_ODB) flow/scripts/place_repair.tcl flow/scripts/supply_connect.tcl
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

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
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/placed.def --config $(CONFIG)

# Sign-off's early checks of constraints and taps
early: $(PLACED)
	signoff run signoff/nantucket.toml --early $(PLACED)

# Picture of the placed layout
image: $(PLACED)
	IMAGE_ODB=$(PLACED) IMAGE_PNG=$(BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/scripts/save_image.tcl </dev/null

clean:
	rm -rf $(BUILD)
