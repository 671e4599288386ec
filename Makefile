# eg_finder: synthesis, layout and their checks

BUILD ?= build/eg_finder
NETLIST = $(BUILD)/synth.v
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
CONSTRAINTS = $(FUNC_SDC) $(SHIFT_SDC) constraints/eg_finder.sdc
OPENROAD ?= openroad -exit -no_init -threads 4
SIGNOFF ?= signoff
export BUILD NETLIST FUNC_SDC

.PHONY: all ci floorplan global_place place early check-floorplan picture FORCE
.DELETE_ON_ERROR:

all: place

include tools/synth.mk
include tools/layout.mk

# Stage inputs
# A stage reruns when the content of one of its inputs changes. Its stamp
# holds their hashes and is rewritten only then, so that its date moves only
# on a real change.
SETUP_INPUTS = flow/setup.tcl flow/settings/common.tcl $(CONSTRAINTS)
FLOORPLAN_INPUTS = $(SETUP_INPUTS) $(NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/settings/floorplan.tcl
GLOBAL_PLACE_INPUTS = $(SETUP_INPUTS) flow/global_place.tcl flow/scan.tcl flow/settings/place.tcl flow/settings/scan.tcl
PLACE_INPUTS = $(SETUP_INPUTS) flow/place.tcl flow/settings/place.tcl

define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(stamp)

$(BUILD)/stamps/global_place: $(GLOBAL_PLACE_INPUTS) FORCE
	$(stamp)

$(BUILD)/stamps/place: $(PLACE_INPUTS) FORCE
	$(stamp)

# Stages
floorplan: $(BUILD)/2_floorplan.odb

global_place: $(BUILD)/3_1_global_place.odb

place: $(BUILD)/3_place.odb

# Constraints and taps on the placed layout
early: $(BUILD)/3_place.odb
	$(SIGNOFF) run signoff/eg_finder.toml --early $(BUILD)/3_place.def

# Floorplan and scan targets
# The check must also reject a layout with one pin moved to the wrong edge.
check-floorplan: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/tests
	DEF=$(BUILD)/2_floorplan.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log \
	  || { grep -E 'VIOLATION|check_floorplan' $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -E '^(outline|utilization|reservation|scan|check_floorplan):' $(BUILD)/logs/check_floorplan.log
	DEF=$(BUILD)/3_place.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_place.log \
	  || { grep -E 'VIOLATION|check_floorplan' $(BUILD)/logs/check_place.log; exit 1; }
	@grep -E '^(outline|utilization|reservation|scan|check_floorplan):' $(BUILD)/logs/check_place.log
	DEF=$(BUILD)/3_place.def OUT=$(BUILD)/tests/pin_on_wrong_edge.def $(OPENROAD) tests/cases/pin_on_wrong_edge.tcl \
	  > $(BUILD)/logs/pin_on_wrong_edge.log
	! DEF=$(BUILD)/tests/pin_on_wrong_edge.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_wrong_edge.log
	grep 'VIOLATION: port cand_valid is not on the east edge' $(BUILD)/logs/check_wrong_edge.log

# Picture of the placed layout
picture: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/3_place.odb scripts/picture.tcl
	@mkdir -p $(BUILD)/logs
	DEF=$(BUILD)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture.tcl > $(BUILD)/logs/picture.log

# Continuous integration
ci:
	$(SIGNOFF) run signoff/eg_finder.toml --only lock,design,bench
	$(MAKE) place
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/3_place.v
	$(MAKE) early
	$(MAKE) check-floorplan
