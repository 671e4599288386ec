# eg_finder: synthesis, layout and their checks

# Speed grade
# GRADE=1080 is the 1.08 GHz grade, level eg_finder, and GRADE=1200 the
# 1.20 GHz grade, level eg_finder_1200, both laid out from the current RTL on
# the released outline and pins. The grade's design file gives the define of
# the RTL, the bench and every simulation. GRADE=b8 is the eight-bank
# derivative at 1.08 GHz, level eg_finder_b8, laid out from the current RTL at
# eight banks.
# With no GRADE on the command line, sign-off and hand-off run for all three
# levels.
ifeq ($(origin GRADE),undefined)
ALL_LEVELS = yes
endif
GRADE ?= 1080
GRADES = 1080 1200 b8
ifeq ($(GRADE),1080)
LEVEL = eg_finder
DESIGN_JSON = design.json
GRADE_SDC =
PIN_PLACES = flow/settings/pin_places.tcl
export PIN_PLACES
else ifeq ($(GRADE),1200)
LEVEL = eg_finder_1200
DESIGN_JSON = design_1200.json
GRADE_SDC = _1200
PIN_PLACES = flow/settings/pin_places.tcl
export PIN_PLACES
else ifeq ($(GRADE),b8)
LEVEL = eg_finder_b8
DESIGN_JSON = design_b8.json
GRADE_SDC = _b8
LAYOUT_VARIANT = b8
# The derivative keeps the pins of its released abstract, from which
# scripts/pin_places.py wrote this file.
PIN_PLACES = flow/settings/pin_places_b8.tcl
export PIN_PLACES
MACRO_MASTERS = fakeregfile_64x64 fakeregfile_128x64
VARIANT_SETTINGS = flow/settings/common_b8.tcl
VARIANT_FLOORPLAN = flow/settings/floorplan_b8.tcl $(BUILD)/stamps/outline
# The outline study gives the bank arrangement and the core on the command
# line, and their values count as a floorplan input.
B8_ARRANGEMENT ?=
B8_CORE_SIZE ?=
export LAYOUT_VARIANT B8_ARRANGEMENT B8_CORE_SIZE
EARLY_OUT = build/signoff_b8_early
else
$(error GRADE is 1080, 1200 or b8, not $(GRADE))
endif
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
# The register files of the level: the track store's and the banks' masters
MACRO_MASTERS ?= fakeregfile_64x64
SYNTH_DEFINES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["defines"]))' $(DESIGN_JSON))

BUILD = build/$(LEVEL)
NETLIST = $(BUILD)/synth.v
FUNC_SDC = constraints/func$(GRADE_SDC).sdc
SHIFT_SDC = constraints/shift$(GRADE_SDC).sdc
SYNTH_SDC = $(FUNC_SDC)
CONSTRAINTS = $(FUNC_SDC) $(SHIFT_SDC) constraints/eg_finder.sdc
OPENROAD ?= openroad -exit -no_init -threads 4
SIGNOFF ?= signoff
export BUILD NETLIST FUNC_SDC SHIFT_SDC DESIGN_JSON

.PHONY: all ci floorplan global_place place cts global_route route eco final gds handoff doc-image
.PHONY: early check-floorplan picture FORCE
.DELETE_ON_ERROR:

all: place

# The four-state reset check runs on the current RTL and its synthesis.
RESET_NETLIST = $(NETLIST)

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/reads.mk

# Stage inputs
# A stage reruns when the content of one of its inputs changes. Its stamp
# holds their hashes and is rewritten only then, so that its date moves only
# on a real change.
SETUP_INPUTS = flow/setup.tcl flow/settings/common.tcl $(VARIANT_SETTINGS) $(CONSTRAINTS)
FLOORPLAN_INPUTS = $(SETUP_INPUTS) $(NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/settings/floorplan.tcl $(VARIANT_FLOORPLAN) \
  $(PIN_PLACES)
GLOBAL_PLACE_INPUTS = $(SETUP_INPUTS) flow/global_place.tcl flow/scan.tcl flow/settings/place.tcl flow/settings/scan.tcl
PLACE_INPUTS = $(SETUP_INPUTS) flow/place.tcl flow/spares.tcl flow/settings/floorplan.tcl $(VARIANT_FLOORPLAN) \
  flow/settings/place.tcl
CTS_INPUTS = $(SETUP_INPUTS) flow/cts.tcl flow/clock.tcl flow/report.tcl flow/scan.tcl flow/settings/place.tcl \
  flow/settings/cts.tcl flow/settings/scan.tcl tools/layout.mk
GLOBAL_ROUTE_INPUTS = $(SETUP_INPUTS) flow/global_route.tcl flow/report.tcl flow/settings/place.tcl \
  flow/settings/cts.tcl flow/settings/route.tcl
ROUTE_INPUTS = $(SETUP_INPUTS) flow/route.tcl flow/report.tcl flow/settings/cts.tcl flow/settings/route.tcl
ECO_INPUTS = $(SETUP_INPUTS) flow/eco.tcl flow/clock.tcl flow/report.tcl flow/settings/cts.tcl flow/settings/route.tcl \
  flow/settings/eco.tcl
FINAL_INPUTS = $(SETUP_INPUTS) flow/final.tcl flow/report.tcl flow/settings/cts.tcl flow/settings/route.tcl
VIEWS_INPUTS = flow/views.tcl flow/settings/common.tcl $(VARIANT_SETTINGS) flow/settings/floorplan.tcl $(VARIANT_FLOORPLAN) \
  flow/settings/route.tcl $(CONSTRAINTS)

define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(stamp)

$(BUILD)/stamps/outline: FORCE
	@mkdir -p $(@D)
	@echo "B8_ARRANGEMENT=$(B8_ARRANGEMENT) B8_CORE_SIZE=$(B8_CORE_SIZE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/stamps/global_place: $(GLOBAL_PLACE_INPUTS) FORCE
	$(stamp)

$(BUILD)/stamps/place: $(PLACE_INPUTS) FORCE
	$(stamp)

$(BUILD)/stamps/cts: $(CTS_INPUTS) FORCE
	$(stamp)

$(BUILD)/stamps/global_route: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(stamp)

$(BUILD)/stamps/route: $(ROUTE_INPUTS) FORCE
	$(stamp)

$(BUILD)/stamps/eco: $(ECO_INPUTS) FORCE
	$(stamp)

$(BUILD)/stamps/final: $(FINAL_INPUTS) FORCE
	$(stamp)

$(BUILD)/stamps/views: $(VIEWS_INPUTS) FORCE
	$(stamp)

# Stages
floorplan: $(BUILD)/2_floorplan.odb

global_place: $(BUILD)/3_1_global_place.odb

place: $(BUILD)/3_place.odb

cts: $(BUILD)/4_cts.odb

global_route: $(BUILD)/5_1_grt.odb

route: $(BUILD)/5_2_route.odb

eco: $(BUILD)/5_3_eco.odb

final: $(BUILD)/6_final.odb

# Layout of the release
# The final stage's database, DEF, netlist, parasitics and GDS. The views are
# written from it.
LAYOUT_ODB = $(BUILD)/6_final.odb
LAYOUT_DEF = $(BUILD)/final.def
LAYOUT_NETLIST = $(BUILD)/final.v
LAYOUT_SPEF = $(BUILD)/final.spef
LAYOUT_GDS = $(BUILD)/final.gds
export LAYOUT_ODB

$(foreach view,eg_finder.lef eg_finder.v $(foreach corner,slow fast,eg_finder_$(corner).lib eg_finder_$(corner).spef) \
  eg_finder_func.sdc eg_finder_shift.sdc,$(BUILD)/handoff/$(view)): $(LAYOUT_ODB)

# Final layout
# The register file has no layout of its own, so its empty cell is allowed.
# The technology file is copied with the LEF paths seen from the DEF's folder,
# or the signal vias would be lost.
KLAYOUT ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_CELLS = $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)

gds: $(LAYOUT_GDS)

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(BUILD)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(BUILD) > $(BUILD)/logs/klayout_tech.log

$(BUILD)/final.gds: $(BUILD)/%.gds: $(BUILD)/%.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile.*' $(KLAYOUT) -zz -rd design_name=eg_finder -rd in_def=$< \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(BUILD)/logs/gds_$*.log; exit 1; }
	@grep -E 'ERROR|WARNING' $(BUILD)/logs/gds_$*.log || true
	@! grep -m 5 -E 'Macro not found in LEF|Cannot determine routing layers' $(BUILD)/logs/gds_$*.log || { rm -f $@; exit 1; }

# Hand-off views
# One folder holds every view of the final layout, with a manifest of their
# hashes and the commit, and each view is then checked against the block.
HANDOFF = $(BUILD)/handoff
HANDOFF_CHECK = $(BUILD)/handoff_check
HANDOFF_FILES = eg_finder.gds eg_finder.odb eg_finder.def eg_finder.lef eg_finder_slow.lib eg_finder_fast.lib eg_finder.v \
  eg_finder_slow.spef eg_finder_fast.spef eg_finder_func.sdc eg_finder_shift.sdc clock_report.txt
COMMITTED_VIEWS = eg_finder.lef eg_finder_slow.lib eg_finder_fast.lib eg_finder_func.sdc eg_finder_shift.sdc
CORNERS = slow fast
MODES = func shift

.PHONY: handoff-check handoff-gds handoff-lef handoff-liberty handoff-sdc handoff-netlist views-update
.PHONY: handoff-check-test handoff-gds-test handoff-lef-test handoff-liberty-test handoff-sdc-test handoff-netlist-test

ifeq ($(ALL_LEVELS),yes)
handoff:
	@status=0; for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade handoff || status=1; done; exit $$status
else
handoff: $(HANDOFF)/manifest.txt
	$(MAKE) handoff-check
endif

$(HANDOFF)/eg_finder.gds: $(LAYOUT_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/eg_finder.odb: $(LAYOUT_ODB)
	@mkdir -p $(@D)
	cp $< $@

# The routed database as DEF too, for tools that cannot read the database
$(HANDOFF)/eg_finder.def: $(LAYOUT_DEF)
	@mkdir -p $(@D)
	cp $< $@

# The clock report as make clock-report writes it. The hand-off keeps it
# whatever its result, which the own checks judge.
$(HANDOFF)/clock_report.txt: $(LAYOUT_DEF) $(LAYOUT_SPEF) scripts/clock_report.tcl
	@mkdir -p $(@D) $(HANDOFF_CHECK)
	DEF=$(LAYOUT_DEF) SPEF=$(LAYOUT_SPEF) REPORT=$@.new timeout 1800 $(OPENROAD) scripts/clock_report.tcl \
	  > $(HANDOFF_CHECK)/clock_report.log 2>&1 || test -s $@.new || { tail -5 $(HANDOFF_CHECK)/clock_report.log; exit 1; }
	mv $@.new $@
	@grep -E '^Result' $@

$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	{ echo "# eg_finder hand-off views, SHA-256"; \
	  echo "# commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo ', with uncommitted changes')"; \
	  cd $(HANDOFF) && sha256sum $(HANDOFF_FILES); } > $@.new
	mv $@.new $@
	@head -2 $@

# The committed views, from a hand-off of the current layout. The 1.20 GHz
# grade's and the derivative's go to folders of their own, outside the names
# that the 1.08 GHz level compares with its build.
VIEWS_DIR = $(if $(filter 1080,$(GRADE)),views,views/$(GRADE))

views-update: handoff
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)) $(VIEWS_DIR)/

HANDOFF_CHECKS = handoff-gds handoff-lef handoff-liberty handoff-sdc handoff-netlist
ifeq ($(GRADE),1200)
HANDOFF_CHECKS += compare-lef
else ifeq ($(GRADE),b8)
HANDOFF_CHECKS += compare-pin-sides
endif

handoff-check: $(HANDOFF_CHECKS)

# The register files stay black boxes: empty cells in the GDS.
comma = ,
space = $(empty) $(empty)
handoff-gds: $(HANDOFF)/eg_finder.gds $(HANDOFF)/eg_finder.lef $(HANDOFF)/eg_finder.v
	@mkdir -p $(HANDOFF_CHECK)
	$(KLAYOUT) -b -rd gds=$(HANDOFF)/eg_finder.gds -rd lef=$(HANDOFF)/eg_finder.lef -rd netlist=$(HANDOFF)/eg_finder.v \
	  -rd macro=$(subst $(space),$(comma),$(MACRO_MASTERS)) -r scripts/check_gds.py > $(HANDOFF_CHECK)/gds.log 2>&1 \
	  || { grep -E '^FAIL|rror' $(HANDOFF_CHECK)/gds.log || tail -5 $(HANDOFF_CHECK)/gds.log; exit 1; }
	@grep -E '^(gds|check_gds):' $(HANDOFF_CHECK)/gds.log

# Ports, die, obstructions and the reserved M7 tracks against the final DEF
handoff-lef: $(HANDOFF)/eg_finder.lef $(LAYOUT_DEF)
	@mkdir -p $(HANDOFF_CHECK)
	DEF=$(LAYOUT_DEF) LEF=$(HANDOFF)/eg_finder.lef timeout 900 $(OPENROAD) scripts/check_lef.tcl \
	  > $(HANDOFF_CHECK)/lef.log 2>&1 || { grep -E '^FAIL|^check_lef|Error' $(HANDOFF_CHECK)/lef.log; exit 1; }
	@grep -E '^(lef|check_lef):' $(HANDOFF_CHECK)/lef.log

# Port slack of one timing session, which fails on a constraint that matches
# nothing and on any error
define port_timing
@mkdir -p $(HANDOFF_CHECK)
$(1) RESULT=$(2) timeout 900 $(OPENROAD) scripts/port_timing.tcl > $(basename $(2)).log 2>&1 \
  || { grep -E 'Error|ERROR' $(basename $(2)).log || tail -5 $(basename $(2)).log; exit 1; }
@! grep -E '$(UNMATCHED)|ERROR' $(basename $(2)).log || { echo "$(notdir $(2)): a constraint matches nothing"; rm -f $(2); exit 1; }
endef

# Liberty models against the flat block in the mode they are written for
$(HANDOFF_CHECK)/flat_%.txt: $(LAYOUT_NETLIST) $(LAYOUT_SPEF) $(CONSTRAINTS) scripts/port_timing.tcl
	$(call port_timing,CORNER=$* NETLIST=$(LAYOUT_NETLIST) SPEF=$(LAYOUT_SPEF) SDC=$(FUNC_SDC),$@)

$(HANDOFF_CHECK)/model_%.txt: $(HANDOFF)/eg_finder_%.lib $(HANDOFF)/eg_finder.lef $(HANDOFF)/eg_finder.v \
  $(HANDOFF)/eg_finder_func.sdc $(HANDOFF_CHECK)/flat_%.txt scripts/port_timing.tcl
	$(call port_timing,CORNER=$* MODEL=$< LEF=$(HANDOFF)/eg_finder.lef NETLIST=$(HANDOFF)/eg_finder.v \
	  SDC=$(HANDOFF)/eg_finder_func.sdc REFERENCE=$(HANDOFF_CHECK)/flat_$*.txt,$@)

handoff-liberty: $(foreach corner,$(CORNERS),$(HANDOFF_CHECK)/flat_$(corner).txt $(HANDOFF_CHECK)/model_$(corner).txt)
	tclsh scripts/compare_ports.tcl liberty $(HANDOFF_CHECK)/liberty.txt \
	  $(foreach corner,$(CORNERS),$(corner) $(HANDOFF_CHECK)/flat_$(corner).txt $(HANDOFF_CHECK)/model_$(corner).txt)

# Hand-off constraints against the project's own, on the hand-off netlist and parasitics
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_CHECK)/project_%.txt: $(HANDOFF)/eg_finder.v $(HANDOFF)/eg_finder_slow.spef $(HANDOFF)/eg_finder_fast.spef \
  $(CONSTRAINTS) scripts/port_timing.tcl
	$(call port_timing,CORNER=$(call corner_of,$*) NETLIST=$(HANDOFF)/eg_finder.v \
	  SPEF=$(HANDOFF)/eg_finder_$(call corner_of,$*).spef SDC=constraints/$(call mode_of,$*)$(GRADE_SDC).sdc,$@)

$(HANDOFF_CHECK)/handoff_%.txt: $(HANDOFF)/eg_finder.v $(HANDOFF)/eg_finder_slow.spef $(HANDOFF)/eg_finder_fast.spef \
  $(HANDOFF)/eg_finder_func.sdc $(HANDOFF)/eg_finder_shift.sdc scripts/port_timing.tcl
	$(call port_timing,CORNER=$(call corner_of,$*) NETLIST=$(HANDOFF)/eg_finder.v \
	  SPEF=$(HANDOFF)/eg_finder_$(call corner_of,$*).spef SDC=$(HANDOFF)/eg_finder_$(call mode_of,$*).sdc,$@)

SDC_SESSIONS = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))

handoff-sdc: $(foreach session,$(SDC_SESSIONS),$(HANDOFF_CHECK)/project_$(session).txt $(HANDOFF_CHECK)/handoff_$(session).txt)
	tclsh scripts/compare_ports.tcl sdc $(HANDOFF_CHECK)/sdc.txt \
	  $(foreach session,$(SDC_SESSIONS),$(session) $(HANDOFF_CHECK)/project_$(session).txt $(HANDOFF_CHECK)/handoff_$(session).txt)

# The 1.20 GHz grade's abstract against the released one: outline, pins, free
# M7 tracks and the M8 and M9 cover must agree, so that the top level can
# place either grade in the same slot. Exit code 2 is no answer.
.PHONY: compare-lef compare-lef-test
RELEASED_LEF = views/eg_finder.lef
COMPARE_LEF = python3 scripts/compare_lef.py --macro eg_finder --platform $(PLATFORM_DIR)

compare-lef: $(RELEASED_LEF) $(HANDOFF)/eg_finder.lef
	@mkdir -p $(HANDOFF_CHECK)
	$(COMPARE_LEF) $(RELEASED_LEF) $(HANDOFF)/eg_finder.lef > $(HANDOFF_CHECK)/compare_lef.log \
	  || { grep -E '^(FAIL|lef_compare: [0-9]+ differences|lef_compare: cannot)' $(HANDOFF_CHECK)/compare_lef.log; exit 1; }
	@grep -E '^lef_compare:' $(HANDOFF_CHECK)/compare_lef.log

# The comparison must pass on the released abstract against itself and fail
# on a copy with cand_valid moved one pin pitch.
compare-lef-test: $(RELEASED_LEF)
	@mkdir -p $(HANDOFF_TEST)
	$(COMPARE_LEF) $(RELEASED_LEF) $(RELEASED_LEF) > $(HANDOFF_TEST)/compare_lef_same.log
	python3 tests/cases/lef_pin_moved.py $(RELEASED_LEF) $(HANDOFF_TEST)/pin_moved.lef cand_valid
	$(COMPARE_LEF) $(RELEASED_LEF) $(HANDOFF_TEST)/pin_moved.lef > $(HANDOFF_TEST)/compare_lef.log; test $$? -eq 1
	grep -E '^FAIL: pin cand_valid differs in its port shapes' $(HANDOFF_TEST)/compare_lef.log
	rm -f $(HANDOFF_TEST)/pin_moved.lef

# The derivative's abstract against the released one: its outline is
# smaller, so only each signal pin's edge and layer must agree. The order
# along each edge is reported.
.PHONY: compare-pin-sides compare-pin-sides-test
COMPARE_PIN_SIDES = python3 scripts/compare_pin_sides.py --macro eg_finder

compare-pin-sides: $(RELEASED_LEF) $(HANDOFF)/eg_finder.lef
	@mkdir -p $(HANDOFF_CHECK)
	$(COMPARE_PIN_SIDES) $(RELEASED_LEF) $(HANDOFF)/eg_finder.lef > $(HANDOFF_CHECK)/compare_pin_sides.log \
	  || { grep -E '^(FAIL|pin_sides: [0-9]+ differences)' $(HANDOFF_CHECK)/compare_pin_sides.log; exit 1; }
	@grep -E '^pin_sides:' $(HANDOFF_CHECK)/compare_pin_sides.log

# It must fail on a copy with cand_valid and tower_valid[0] exchanged across
# the die.
compare-pin-sides-test: $(RELEASED_LEF) $(HANDOFF)/eg_finder.lef
	@mkdir -p $(HANDOFF_TEST)
	python3 tests/cases/lef_pins_swapped.py $(HANDOFF)/eg_finder.lef $(HANDOFF_TEST)/edges_swapped.lef cand_valid 'tower_valid[0]'
	$(COMPARE_PIN_SIDES) $(RELEASED_LEF) $(HANDOFF_TEST)/edges_swapped.lef > $(HANDOFF_TEST)/edges_swapped.log; test $$? -eq 1
	grep -E '^FAIL: pin cand_valid is on the west edge on M4, the reference on the east edge on M4' $(HANDOFF_TEST)/edges_swapped.log

# Equivalence of the hand-off netlist with the RTL
handoff-netlist: $(HANDOFF)/eg_finder.v
	$(MAKE) equiv EQUIV_NETLIST=$(HANDOFF)/eg_finder.v EQUIV_HINTS=no

# Each hand-off check must fail on a bad input: a shape in the register
# file's cell, an abstract with an M7 obstruction over a reserved track, a
# moved pin and no M8 cover, a model that asks 20 ps less setup at one port,
# constraints that name an unknown port or cut a budget by 100 ps, and a
# netlist with an inverted output. The equivalence job's exit code 1 is a
# difference found, where 2 would be no answer.
HANDOFF_TEST = $(BUILD)/tests/handoff

handoff-check-test: handoff-gds-test handoff-lef-test handoff-liberty-test handoff-sdc-test handoff-netlist-test

handoff-gds-test: $(HANDOFF)/eg_finder.gds $(HANDOFF)/eg_finder.lef $(HANDOFF)/eg_finder.v
	@mkdir -p $(HANDOFF_TEST)
	$(KLAYOUT) -b -rd gds=$(HANDOFF)/eg_finder.gds -rd macro=fakeregfile_64x64 -rd out=$(HANDOFF_TEST)/macro_drawn.gds \
	  -r tests/cases/gds_macro_drawn.py > $(HANDOFF_TEST)/macro_drawn.log 2>&1
	! $(KLAYOUT) -b -rd gds=$(HANDOFF_TEST)/macro_drawn.gds -rd lef=$(HANDOFF)/eg_finder.lef -rd netlist=$(HANDOFF)/eg_finder.v \
	  -rd macro=$(subst $(space),$(comma),$(MACRO_MASTERS)) -r scripts/check_gds.py > $(HANDOFF_TEST)/check_gds.log 2>&1
	grep -E '^FAIL: cell fakeregfile_64x64 is not empty: 1 shapes' $(HANDOFF_TEST)/check_gds.log

handoff-lef-test: $(HANDOFF)/eg_finder.lef $(LAYOUT_DEF)
	@mkdir -p $(HANDOFF_TEST)
	LEF=$(HANDOFF)/eg_finder.lef OUT=$(HANDOFF_TEST)/lef_faults.lef tclsh tests/cases/lef_faults.tcl
	! DEF=$(LAYOUT_DEF) LEF=$(HANDOFF_TEST)/lef_faults.lef timeout 900 $(OPENROAD) scripts/check_lef.tcl \
	  > $(HANDOFF_TEST)/check_lef.log 2>&1
	grep -E '^FAIL: reserved M7 track at x [0-9.]+ is within the spacing of an obstruction' $(HANDOFF_TEST)/check_lef.log
	grep -E '^FAIL: port cand_valid differs' $(HANDOFF_TEST)/check_lef.log
	grep -E '^FAIL: metal of (VDD|VSS) at .* on M8 is neither under an obstruction nor a pin' $(HANDOFF_TEST)/check_lef.log

handoff-liberty-test: $(HANDOFF)/eg_finder_slow.lib $(HANDOFF)/eg_finder.lef $(HANDOFF)/eg_finder.v \
  $(HANDOFF)/eg_finder_func.sdc $(HANDOFF_CHECK)/flat_slow.txt
	@mkdir -p $(HANDOFF_TEST)
	LIB=$(HANDOFF)/eg_finder_slow.lib OUT=$(HANDOFF_TEST)/setup_shifted.lib tclsh tests/cases/liberty_setup_shifted.tcl
	$(call port_timing,CORNER=slow MODEL=$(HANDOFF_TEST)/setup_shifted.lib LEF=$(HANDOFF)/eg_finder.lef \
	  NETLIST=$(HANDOFF)/eg_finder.v SDC=$(HANDOFF)/eg_finder_func.sdc REFERENCE=$(HANDOFF_CHECK)/flat_slow.txt,$(HANDOFF_TEST)/setup_shifted.txt)
	! tclsh scripts/compare_ports.tcl liberty $(HANDOFF_TEST)/liberty.txt \
	  slow $(HANDOFF_CHECK)/flat_slow.txt $(HANDOFF_TEST)/setup_shifted.txt > $(HANDOFF_TEST)/compare_liberty.log
	grep -E '^FAIL: slow: tower_\* setup slack of 1 ports beyond the tolerance, the first \+2[0-9]\.[0-9]+ ps at tower_data\[0\]' \
	  $(HANDOFF_TEST)/liberty.txt

$(HANDOFF_TEST)/%_slow.txt: $(HANDOFF_TEST)/%.sdc $(HANDOFF)/eg_finder.v $(HANDOFF)/eg_finder_slow.spef
	$(call port_timing,CORNER=slow NETLIST=$(HANDOFF)/eg_finder.v SPEF=$(HANDOFF)/eg_finder_slow.spef SDC=$<,$@)

handoff-sdc-test: $(HANDOFF)/eg_finder_func.sdc $(HANDOFF_CHECK)/project_func_slow.txt
	@mkdir -p $(HANDOFF_TEST)
	SDC=$(HANDOFF)/eg_finder_func.sdc OUT=$(HANDOFF_TEST)/unmatched.sdc tclsh tests/cases/sdc_unmatched.tcl
	! $(MAKE) --no-print-directory $(HANDOFF_TEST)/unmatched_slow.txt > $(HANDOFF_TEST)/unmatched.log 2>&1
	grep -E 'unmatched_slow.txt: a constraint matches nothing' $(HANDOFF_TEST)/unmatched.log
	SDC=$(HANDOFF)/eg_finder_func.sdc OUT=$(HANDOFF_TEST)/budget_changed.sdc tclsh tests/cases/sdc_budget_changed.tcl
	$(MAKE) --no-print-directory $(HANDOFF_TEST)/budget_changed_slow.txt
	! tclsh scripts/compare_ports.tcl sdc $(HANDOFF_TEST)/sdc.txt \
	  func_slow $(HANDOFF_CHECK)/project_func_slow.txt $(HANDOFF_TEST)/budget_changed_slow.txt > $(HANDOFF_TEST)/compare_sdc.log
	grep -E '^FAIL: func_slow: tower_\* setup slack of 264 ports beyond the tolerance, the first \+10[0-9]\.[0-9]+ ps' \
	  $(HANDOFF_TEST)/sdc.txt

handoff-netlist-test: $(HANDOFF)/eg_finder.v
	@mkdir -p $(HANDOFF_TEST)
	NETLIST=$(HANDOFF)/eg_finder.v OUT=$(HANDOFF_TEST)/output_inverted.v timeout 300 $(OPENROAD) \
	  tests/cases/netlist_output_inverted.tcl > $(HANDOFF_TEST)/output_inverted.log 2>&1
	@grep '^netlist_output_inverted:' $(HANDOFF_TEST)/output_inverted.log
	! $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(HANDOFF_TEST)/output_inverted.v EQUIV_HINTS=no > $(HANDOFF_TEST)/equiv.log 2>&1
	grep -E 'equiv\] Error 1$$' $(HANDOFF_TEST)/equiv.log

# Constraints and taps on the placed layout
early: $(BUILD)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def $(if $(EARLY_OUT),--out $(EARLY_OUT))

# Worst setup path of each group at placement and after the tree, a report
# for the trial of a grade (runs/grade_1200_trial.rst), with the global route
# stage's own figures beside them
.PHONY: trial-paths final-paths
TRIAL_DIR = $(BUILD)/trial

trial-paths: $(BUILD)/4_cts.odb $(BUILD)/5_1_grt.odb scripts/trial_paths.tcl
	@mkdir -p $(TRIAL_DIR)
	@for stage in place cts; do \
	  odb=$$(case $$stage in place) echo 3_place.odb ;; cts) echo 4_cts.odb ;; esac); \
	  ODB=$(BUILD)/$$odb STAGE=$$stage REPORT=$(TRIAL_DIR)/paths_$$stage.txt timeout 900 \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) scripts/trial_paths.tcl > $(TRIAL_DIR)/paths_$$stage.log 2>&1 \
	    || { grep -E 'Error|FAIL' $(TRIAL_DIR)/paths_$$stage.log || tail -5 $(TRIAL_DIR)/paths_$$stage.log; exit 1; }; \
	  echo "$$stage: $$(tail -1 $(TRIAL_DIR)/paths_$$stage.txt)"; \
	done
	@grep -E '^grt: (no overflow|setup WNS .* TNS|hold WNS .* TNS)' $(BUILD)/logs/global_route.log

# The same groups on the final layout with its extracted wires, for the
# closing record (runs/grade_1200_closure.rst)
final-paths: $(BUILD)/6_final.odb $(BUILD)/final.spef scripts/trial_paths.tcl
	@mkdir -p $(TRIAL_DIR)
	ODB=$(BUILD)/6_final.odb SPEF=$(BUILD)/final.spef STAGE=final REPORT=$(TRIAL_DIR)/paths_final.txt timeout 900 \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) scripts/trial_paths.tcl > $(TRIAL_DIR)/paths_final.log 2>&1 \
	  || { grep -E 'Error|FAIL' $(TRIAL_DIR)/paths_final.log || tail -5 $(TRIAL_DIR)/paths_final.log; exit 1; }
	@echo "final: $$(tail -1 $(TRIAL_DIR)/paths_final.txt)"

# Floorplan and scan targets
# The check must also reject a layout with one pin moved to the wrong edge.
check-floorplan: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/tests
	DEF=$(BUILD)/2_floorplan.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log \
	  || { grep -E 'VIOLATION|check_floorplan' $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -E '^(outline|utilization|reservation|spares|scan|check_floorplan):' $(BUILD)/logs/check_floorplan.log
	DEF=$(BUILD)/3_place.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_place.log \
	  || { grep -E 'VIOLATION|check_floorplan' $(BUILD)/logs/check_place.log; exit 1; }
	@grep -E '^(outline|utilization|reservation|spares|scan|check_floorplan):' $(BUILD)/logs/check_place.log
	DEF=$(BUILD)/3_place.def OUT=$(BUILD)/tests/pin_on_wrong_edge.def $(OPENROAD) tests/cases/pin_on_wrong_edge.tcl \
	  > $(BUILD)/logs/pin_on_wrong_edge.log
	! DEF=$(BUILD)/tests/pin_on_wrong_edge.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_wrong_edge.log
	grep 'VIOLATION: port cand_valid is not on the east edge' $(BUILD)/logs/check_wrong_edge.log

# Pictures of the placed and the final layout
picture: $(BUILD)/place.png $(BUILD)/final.png

$(BUILD)/place.png: $(BUILD)/3_place.odb scripts/picture.tcl
	@mkdir -p $(BUILD)/logs
	DEF=$(BUILD)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture.tcl > $(BUILD)/logs/picture.log

# About 800 pixels across
$(BUILD)/final.png: $(LAYOUT_DEF) scripts/picture.tcl
	@mkdir -p $(BUILD)/logs
	DEF=$(LAYOUT_DEF) IMAGE=$@ RESOLUTION=0.24 QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture.tcl \
	  > $(BUILD)/logs/final_picture.log

# The README's picture: about 500 pixels across in 48 colours (ImageMagick)
$(BUILD)/final_small.png: $(LAYOUT_DEF) scripts/picture.tcl
	@mkdir -p $(BUILD)/logs
	DEF=$(LAYOUT_DEF) IMAGE=$@ RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture.tcl \
	  > $(BUILD)/logs/final_small_picture.log

doc-image: $(BUILD)/final_small.png
	mkdir -p doc/images
	convert $< -strip -colors 48 PNG8:doc/images/eg_finder$(GRADE_SDC).png

# Power record
# The tables of runs/power.rst, one column for each LABEL=FOLDER of a whole
# sign-off run (POWER_RUNS="1.0=FOLDER_1.0 1.1=build/signoff_full").
.PHONY: power-record power-record-test
POWER_RUNS ?=
POWER_TEST_FROM ?= build/signoff_full
POWER_TEST_DIR = $(BUILD)/tests/power_record

power-record:
	$(if $(POWER_RUNS),,$(error POWER_RUNS must list LABEL=FOLDER pairs))
	python3 scripts/power_record.py $(addprefix --run ,$(POWER_RUNS)) --update runs/power.rst

# The record must fail on a run whose instances.tsv has lost a register file.
# That copy is made here, since the table is 17 MB.
power-record-test:
	@rm -rf $(POWER_TEST_DIR) && mkdir -p $(POWER_TEST_DIR)/bad/power
	ln -s $(abspath $(POWER_TEST_FROM))/report.json $(abspath $(POWER_TEST_FROM))/ir $(POWER_TEST_DIR)/bad/
	table=$(POWER_TEST_FROM)/power/instances.tsv; [ -f $$table ] || table=$(POWER_TEST_FROM)/instances.tsv; \
	  grep -v -P '^u_bank_5\.u_sram\.u_macro\t' $$table > $(POWER_TEST_DIR)/bad/power/instances.tsv
	python3 scripts/power_record.py --run good=$(POWER_TEST_FROM) --out $(POWER_TEST_DIR)/good.rst
	! python3 scripts/power_record.py --run bad=$(POWER_TEST_DIR)/bad > $(POWER_TEST_DIR)/bad.log 2>&1
	grep -E '^power_record: FAIL: run bad: .* lists 16 register files' $(POWER_TEST_DIR)/bad.log

# Worst-case slot search
# The slot model alone searches the events at the ports for the longest slot,
# at sixteen and at eight banks, with a pinned seed and budget. It fails on an
# overrun or a figure past the 150-cycle request window. The search needs the
# generated C++ built at -O2, which takes it from about 30 minutes to 100 s.
SLOT_SEARCH_DIR = build/slot_search
.PHONY: slot-search slot-search-test

slot-search:
	rm -rf $(SLOT_SEARCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O2 -DEG_CROSSING_CYCLES=27 \
	  --Mdir $(SLOT_SEARCH_DIR) --top-module slot_search -o slot_search tb/eg_model_pkg.sv tb/slot_search.sv \
	  > $(SLOT_SEARCH_DIR).build.log 2>&1 || { tail -20 $(SLOT_SEARCH_DIR).build.log; exit 1; }
	$(SLOT_SEARCH_DIR)/slot_search > $(SLOT_SEARCH_DIR).log 2>&1; status=$$?; \
	  grep -E 'worst slot figure|^FIGURE|^SEARCH|ERROR' $(SLOT_SEARCH_DIR).log; \
	  [ $$status -eq 0 ] && grep -qx 'SEARCH PASS' $(SLOT_SEARCH_DIR).log

# The search must fail with the window cut to 60 cycles, on a short budget
slot-search-test: slot-search
	! $(SLOT_SEARCH_DIR)/slot_search +window=60 +restarts=2 +steps=500 +stall=200 > $(SLOT_SEARCH_DIR)_test.log 2>&1
	grep -E '^ERROR eight banks: slot figure [0-9]+, beyond the 60-cycle request window' $(SLOT_SEARCH_DIR)_test.log
	! grep -qx 'SEARCH PASS' $(SLOT_SEARCH_DIR)_test.log

# One full event of 32 tracks through the slot model at sixteen banks, with the
# arbiters as a core reset leaves them, against its expected figure
SLOT_EVENT_DIR = build/slot_event
SLOT_EVENT_FIGURE = 89
.PHONY: slot-event slot-event-test

slot-event:
	rm -rf $(SLOT_EVENT_DIR)
	mkdir -p $(dir $(SLOT_EVENT_DIR))
	verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style -DEG_CROSSING_CYCLES=27 \
	  --Mdir $(SLOT_EVENT_DIR) --top-module slot_event_89 -o slot_event tb/eg_model_pkg.sv tests/cases/slot_event_89.sv \
	  > $(SLOT_EVENT_DIR).build.log 2>&1 || { tail -20 $(SLOT_EVENT_DIR).build.log; exit 1; }
	$(SLOT_EVENT_DIR)/slot_event +expect=$(SLOT_EVENT_FIGURE) > $(SLOT_EVENT_DIR).log 2>&1; status=$$?; \
	  grep -E '^FIGURE|ERROR' $(SLOT_EVENT_DIR).log; \
	  [ $$status -eq 0 ] && grep -qx 'SLOT EVENT PASS' $(SLOT_EVENT_DIR).log

# The check must fail on a wrong expected figure
slot-event-test: slot-event
	! $(SLOT_EVENT_DIR)/slot_event +expect=87 > $(SLOT_EVENT_DIR)_test.log 2>&1
	grep -E '^ERROR slot figure 89, expected 87$$' $(SLOT_EVENT_DIR)_test.log
	! grep -qx 'SLOT EVENT PASS' $(SLOT_EVENT_DIR)_test.log

# Mutant 102 of the derivative's second mutant draw
# The mutant loads engine 1's first-row register in every cycle. It is
# proved equal to the RTL for one engine behind the arbiters' rule that a
# grant answers a request, and that rule is proved of the whole finder; the
# whole finder in one proof ends undecided (tools/mutant_102_proof.rst). The
# test must fail on a first-row register that is never loaded.
MUTANT_PROOF = sh tools/mutant_proof.sh
MUTANT_PROOF_DIR = build/mutant_proof
.PHONY: mutant-proof mutant-proof-test

mutant-proof:
	$(MUTANT_PROOF) tests/cases/mutant_102_first_row_every_cycle.patch $(MUTANT_PROOF_DIR)/mutant_102

mutant-proof-test:
	@mkdir -p $(MUTANT_PROOF_DIR)
	! $(MUTANT_PROOF) tests/cases/first_row_never_loaded.patch $(MUTANT_PROOF_DIR)/never_loaded \
	  > $(MUTANT_PROOF_DIR)/never_loaded.log 2>&1
	grep -F 'Found difference for PO: req_bank' $(MUTANT_PROOF_DIR)/never_loaded/engine.out
	grep -x 'engine: exit 1 after [0-9]* s' $(MUTANT_PROOF_DIR)/never_loaded.log

# Continuous integration
# The two grades and the eight-bank derivative run side by side. The 1.20 GHz
# grade and the derivative go through placement, and their placed netlists
# are proved against the current RTL at 30 cycles and at eight banks. The
# released netlists are then compared with their checksums.
.PHONY: ci ci-1080 ci-1200 ci-b8
ci:
	$(MAKE) -j3 --no-print-directory ci-1080 ci-1200 ci-b8
	$(MAKE) --no-print-directory released-netlists

ci-1080:
	$(SIGNOFF) run signoff/eg_finder.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_ci
	$(MAKE) GRADE=1080 reset-check
	$(MAKE) GRADE=1080 reset-enables
	$(MAKE) GRADE=1080 crossing-reset
	$(MAKE) GRADE=1080 LAYOUT_THREADS=4 place
	$(MAKE) GRADE=1080 equiv EQUIV_NETLIST=build/eg_finder/3_place.v
	$(MAKE) GRADE=1080 early
	$(MAKE) GRADE=1080 check-floorplan

ci-1200:
	$(SIGNOFF) run signoff/eg_finder_1200.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_ci_1200
	$(MAKE) GRADE=1200 reset-check
	$(MAKE) GRADE=1200 reset-enables
	$(MAKE) GRADE=1200 crossing-reset
	$(MAKE) GRADE=1200 LAYOUT_THREADS=4 place
	$(MAKE) GRADE=1200 equiv EQUIV_NETLIST=build/eg_finder_1200/3_place.v
	$(MAKE) GRADE=1200 early
	$(MAKE) GRADE=1200 check-floorplan

ci-b8:
	$(SIGNOFF) run signoff/eg_finder_b8.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_ci_b8
	$(MAKE) GRADE=b8 reset-check
	$(MAKE) GRADE=b8 reset-enables
	$(MAKE) GRADE=b8 crossing-reset
	$(MAKE) GRADE=b8 LAYOUT_THREADS=4 place
	$(MAKE) GRADE=b8 equiv EQUIV_NETLIST=build/eg_finder_b8/3_place.v
	$(MAKE) GRADE=b8 early
	$(MAKE) GRADE=b8 check-floorplan

# Released netlists
# At sixteen banks the RTL must give both released netlists byte for byte:
# the 1.08 GHz grade's at 27 cycles and the 1.20 GHz grade's at 30. The sums
# file gives their SHA-256 under the paths that make builds them at.
.PHONY: released-netlists released-netlists-test
RELEASED_NETLISTS = scripts/released_netlists.sha256
RELEASED_NETLISTS_TEST = build/tests/released_netlists

released-netlists:
	$(MAKE) --no-print-directory GRADE=1080 synth
	$(MAKE) --no-print-directory GRADE=1200 synth
	grep -v '^#' $(RELEASED_NETLISTS) | sha256sum -c

# The comparison must fail on a copy of the 1.20 GHz netlist with one cell
# one size up, beside the 1.08 GHz netlist as built. RELEASED_NETLISTS_FROM
# names a folder whose build/ holds the two netlists, the project's own by
# default.
RELEASED_NETLISTS_FROM ?= .

released-netlists-test:
	rm -rf $(RELEASED_NETLISTS_TEST)
	mkdir -p $(RELEASED_NETLISTS_TEST)/build/eg_finder $(RELEASED_NETLISTS_TEST)/build/eg_finder_1200
	cp $(RELEASED_NETLISTS_FROM)/build/eg_finder/synth.v $(RELEASED_NETLISTS_TEST)/build/eg_finder/
	python3 tests/cases/netlist_cell_resized.py $(RELEASED_NETLISTS_FROM)/build/eg_finder_1200/synth.v \
	  $(RELEASED_NETLISTS_TEST)/build/eg_finder_1200/synth.v
	! (cd $(RELEASED_NETLISTS_TEST) && grep -v '^#' $(abspath $(RELEASED_NETLISTS)) | sha256sum -c) \
	  > $(RELEASED_NETLISTS_TEST)/check.log 2>&1
	grep -x 'build/eg_finder/synth.v: OK' $(RELEASED_NETLISTS_TEST)/check.log
	grep -x 'build/eg_finder_1200/synth.v: FAILED' $(RELEASED_NETLISTS_TEST)/check.log

# Sign-off
# The full run rebuilds the layout to GDS, runs the sign-off command and then
# every own check, one after the other, and fails where any of them fails.
.PHONY: signoff signoff-run own-checks clock-report vt-mix scan-flush check-floorplan-final read-paths cell-area equiv-final
.PHONY: own-checks-test clock-report-test vt-mix-test scan-flush-test reset-check-layout reset-check-layout-test

# The committed views are compared with the ones built from this layout, so
# the hand-off views are built first, and the proofs compare the layout's
# netlist with the current RTL's synthesis.
# With no GRADE, the three layouts are built side by side and then signed
# off one after the other, each in its own build and sign-off folder.
.PHONY: signoff-inputs $(addprefix signoff-inputs-,$(GRADES))
signoff-inputs: $(LAYOUT_GDS) $(NETLIST) $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS))

$(addprefix signoff-inputs-,$(GRADES)): signoff-inputs-%:
	$(MAKE) --no-print-directory GRADE=$* signoff-inputs

ifeq ($(ALL_LEVELS),yes)
signoff:
	-$(MAKE) -k -j3 --no-print-directory $(addprefix signoff-inputs-,$(GRADES))
	@status=0; for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade signoff || status=1; done; exit $$status
else
signoff: signoff-inputs
	$(MAKE) -k -j1 signoff-run own-checks
endif

SIGNOFF_JOBS ?= 8

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_full$(GRADE_SDC)

# Own checks
# Targets of the specification that sign-off does not measure, on the final
# layout unless OWN_DEF and OWN_NETLIST name an earlier stage (4_cts.def,
# 3_place.v). The clock report reads the final SPEF, extracts any other routed
# layout and estimates the wires of one without routing.
OWN_DEF ?= $(LAYOUT_DEF)
OWN_NETLIST ?= $(LAYOUT_NETLIST)
OWN_SPEF ?= $(if $(filter $(LAYOUT_DEF),$(OWN_DEF)),$(LAYOUT_SPEF))
OWN_DIR = $(BUILD)/own
YOSYS ?= yosys -q
SCAN_FLUSH ?= tools/scan_flush.sh

OWN_CHECKS = clock-report vt-mix scan-flush check-floorplan check-floorplan-final reset-check reset-check-layout \
  reset-enables crossing-reset
ifeq ($(GRADE),b8)
OWN_CHECKS += compare-pin-sides
else
OWN_CHECKS += compare-lef
endif

own-checks: $(OWN_CHECKS) equiv-final

# Four-state reset check of the layout's netlist. It must fail on a copy whose
# sorter flag register lost its D input.
RESET_CHECK ?= sh tools/poppy_reset_check.sh
RESET_TEST_DIR = $(BUILD)/tests/reset_x

reset-check-layout: $(LAYOUT_NETLIST)
	$(RESET_CHECK) netlist $(LAYOUT_NETLIST)

RESET_CUT = sed '/ \\u_cand_sorter\.truncated\$$_SDFFE_PP0P_  (/,/;/ s/\.D([^)]*)/.D()/'
RESET_CUT_REGISTER = u_cand_sorter.truncated

reset-check-layout-test: $(LAYOUT_NETLIST)
	@mkdir -p $(RESET_TEST_DIR)
	$(RESET_CUT) $(LAYOUT_NETLIST) > $(RESET_TEST_DIR)/reset_cut.v
	! cmp -s $(LAYOUT_NETLIST) $(RESET_TEST_DIR)/reset_cut.v
	! $(RESET_CHECK) netlist $(RESET_TEST_DIR)/reset_cut.v > $(RESET_TEST_DIR)/reset_cut.log 2>&1
	grep -F 'register $(RESET_CUT_REGISTER) unknown at the end of the reset' $(RESET_TEST_DIR)/reset_cut.log

# Enables that a reset reaches between clock edges, on the current RTL in
# function (test_mode and scan_en low). Every register that the port reaches
# must be cleared by it.
.PHONY: reset-enables reset-enables-test
RESET_ENABLES = python3 scripts/reset_enables.py --design $(DESIGN_JSON) --level $(LEVEL) --hold test_mode=0 --hold scan_en=0
RESET_ENABLES_TEST = $(BUILD)/tests/reset_enables

reset-enables:
	$(RESET_ENABLES) --work $(BUILD)/reset_enables

# The check must fail on a copy of the RTL whose crossing resets assert
# asynchronously again.
reset-enables-test:
	rm -rf $(RESET_ENABLES_TEST)
	mkdir -p $(RESET_ENABLES_TEST)
	cp -r rtl $(RESET_ENABLES_TEST)/rtl
	sed -i -E 's/^( *)reset_sync_clocked (u_p?rst_any_sync) \(/\1reset_sync \2 (/' $(RESET_ENABLES_TEST)/rtl/eg_finder.sv
	test "$$(grep -cE '^ *reset_sync u_p?rst_any_sync \(' $(RESET_ENABLES_TEST)/rtl/eg_finder.sv)" = 2
	! $(RESET_ENABLES) --rtl-dir $(RESET_ENABLES_TEST)/rtl --work $(RESET_ENABLES_TEST)/work > $(RESET_ENABLES_TEST)/check.log 2>&1
	grep -E '^FAIL: (rst_n|presetn): gate u_cfg_sync\.u_shadow_gate\.' $(RESET_ENABLES_TEST)/check.log
	grep -E '^FAIL: rst_n: register u_status_sync\.copies ' $(RESET_ENABLES_TEST)/check.log
	grep -F 'reset enables FAILED on $(LEVEL):' $(RESET_ENABLES_TEST)/check.log

# Equivalence of the routed netlist with the RTL, beside the sign-off
# command's own proof, with the registers free and without the synthesis
# stages as hints. The hand-off check test shows it failing on an inverted
# output.
equiv-final: $(OWN_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(OWN_NETLIST) EQUIV_HINTS=no

# The report goes to runs/ whenever the script wrote one, passed or not.
CLOCK_REPORT = runs/clock_report$(GRADE_SDC).txt

clock-report: $(OWN_DEF) $(OWN_SPEF)
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/clock_report.txt
	@DEF=$(OWN_DEF) SPEF=$(OWN_SPEF) REPORT=$(OWN_DIR)/clock_report.txt timeout 1800 $(OPENROAD) \
	  scripts/clock_report.tcl > $(OWN_DIR)/clock_report.log 2>&1; status=$$?; \
	if [ -f $(OWN_DIR)/clock_report.txt ]; then cp $(OWN_DIR)/clock_report.txt $(CLOCK_REPORT); \
	  grep -E 'all sinks|^[0-9]+ hold cells|^Budget|^Result' $(CLOCK_REPORT); fi; \
	if [ $$status -ne 0 ]; then grep -E '^FAIL|Error' $(OWN_DIR)/clock_report.log || tail -5 $(OWN_DIR)/clock_report.log; fi; \
	exit $$status

# Worst setup paths by cycle of the read path, a report for runs/
read-paths: $(OWN_DEF) $(OWN_SPEF)
	@mkdir -p $(OWN_DIR)
	DEF=$(OWN_DEF) SPEF=$(OWN_SPEF) REPORT=runs/read_path.txt timeout 900 $(OPENROAD) scripts/read_path.tcl \
	  > $(OWN_DIR)/read_path.log 2>&1 || { tail -5 $(OWN_DIR)/read_path.log; exit 1; }

# Standard cell area by class, a report for runs/outline.rst
cell-area: $(OWN_DEF)
	@mkdir -p $(OWN_DIR)
	@DEF=$(OWN_DEF) timeout 600 $(OPENROAD) scripts/cell_area.tcl > $(OWN_DIR)/cell_area.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/cell_area.log; exit 1; }
	@grep '^cell area:' $(OWN_DIR)/cell_area.log

vt-mix: $(OWN_DEF)
	@mkdir -p $(OWN_DIR)
	@DEF=$(OWN_DEF) timeout 600 $(OPENROAD) scripts/vt_mix.tcl > $(OWN_DIR)/vt_mix.log 2>&1; status=$$?; \
	grep -E '^(vt_mix|FAIL)' $(OWN_DIR)/vt_mix.log || tail -5 $(OWN_DIR)/vt_mix.log; \
	exit $$status

# Cell models from the kit's Liberty, written for each run and never kept
$(OWN_DIR)/scan_flush/cells.v: scripts/scan_cell_models.tcl
	@mkdir -p $(@D)
	MODELS=$@ timeout 300 $(YOSYS) -c scripts/scan_cell_models.tcl > $(@D)/cells.log 2>&1 || { tail -5 $(@D)/cells.log; exit 1; }

scan-flush: $(OWN_NETLIST) $(OWN_DIR)/scan_flush/cells.v
	NETLIST=$(OWN_NETLIST) timeout 300 $(OPENROAD) scripts/scan_chains.tcl > $(OWN_DIR)/scan_flush/chains.log 2>&1 \
	  || { grep -E '^FAIL|Error' $(OWN_DIR)/scan_flush/chains.log; exit 1; }
	grep '^chain' $(OWN_DIR)/scan_flush/chains.log > $(OWN_DIR)/scan_flush/chains.txt
	$(SCAN_FLUSH) $(abspath $(OWN_NETLIST)) $(OWN_DIR)/scan_flush/chains.txt $(OWN_DIR)/scan_flush/cells.v $(OWN_DIR)/scan_flush

check-floorplan-final: $(OWN_DEF)
	@mkdir -p $(OWN_DIR)
	DEF=$(OWN_DEF) timeout 600 $(OPENROAD) scripts/check_floorplan.tcl > $(OWN_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E 'VIOLATION|check_floorplan|Error' $(OWN_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(outline|utilization|reservation|spares|check_floorplan):' $(OWN_DIR)/check_floorplan.log

# Each own check must fail on a bad input: a macro clocked through eight more
# buffers, SLVT at 40% of the cells, and a flop whose scan enable is tied low.
OWN_TEST_DEF ?= $(BUILD)/4_cts.def
OWN_TEST_NETLIST ?= $(BUILD)/3_place.v
OWN_TEST_DIR = $(BUILD)/tests/own

OWN_CHECK_TESTS = clock-report-test vt-mix-test scan-flush-test reset-check-layout-test reset-enables-test \
  crossing-reset-test
ifeq ($(GRADE),b8)
OWN_CHECK_TESTS += compare-pin-sides-test
else
OWN_CHECK_TESTS += compare-lef-test
endif

own-checks-test: $(OWN_CHECK_TESTS)

clock-report-test: $(OWN_TEST_DEF)
	@mkdir -p $(OWN_TEST_DIR)
	DEF=$(OWN_TEST_DEF) OUT=$(OWN_TEST_DIR)/slow_macro_clock.def timeout 300 $(OPENROAD) tests/cases/slow_macro_clock.tcl \
	  > $(OWN_TEST_DIR)/slow_macro_clock.log 2>&1
	! DEF=$(OWN_TEST_DIR)/slow_macro_clock.def REPORT=$(OWN_TEST_DIR)/slow_macro_clock.txt timeout 1800 $(OPENROAD) \
	  scripts/clock_report.tcl > $(OWN_TEST_DIR)/clock_report.log 2>&1
	grep -E '^FAIL: clk skew [0-9.]+ ps at slow' $(OWN_TEST_DIR)/slow_macro_clock.txt
	grep -E '^FAIL: u_bank_0.u_sram.u_macro clock pins \+[0-9.]+ ps from the clk flop mean at slow' $(OWN_TEST_DIR)/slow_macro_clock.txt

vt-mix-test: $(OWN_TEST_DEF)
	@mkdir -p $(OWN_TEST_DIR)
	DEF=$(OWN_TEST_DEF) OUT=$(OWN_TEST_DIR)/slvt_over_limit.def timeout 300 $(OPENROAD) tests/cases/slvt_over_limit.tcl \
	  > $(OWN_TEST_DIR)/slvt_over_limit.log 2>&1
	! DEF=$(OWN_TEST_DIR)/slvt_over_limit.def timeout 600 $(OPENROAD) scripts/vt_mix.tcl > $(OWN_TEST_DIR)/vt_mix.log 2>&1
	grep -E '^FAIL: SLVT is [0-9.]+% of the cells' $(OWN_TEST_DIR)/vt_mix.log

scan-flush-test: $(OWN_TEST_NETLIST) $(OWN_DIR)/scan_flush/cells.v
	@mkdir -p $(OWN_TEST_DIR)/scan_flush
	NETLIST=$(OWN_TEST_NETLIST) OUT=$(OWN_TEST_DIR)/scan_enable_cut.v timeout 300 $(OPENROAD) tests/cases/scan_enable_cut.tcl \
	  > $(OWN_TEST_DIR)/scan_enable_cut.log 2>&1
	NETLIST=$(OWN_TEST_DIR)/scan_enable_cut.v timeout 300 $(OPENROAD) scripts/scan_chains.tcl \
	  > $(OWN_TEST_DIR)/scan_flush/chains.log 2>&1
	grep '^chain' $(OWN_TEST_DIR)/scan_flush/chains.log > $(OWN_TEST_DIR)/scan_flush/chains.txt
	! $(SCAN_FLUSH) $(abspath $(OWN_TEST_DIR)/scan_enable_cut.v) $(OWN_TEST_DIR)/scan_flush/chains.txt \
	  $(OWN_DIR)/scan_flush/cells.v $(OWN_TEST_DIR)/scan_flush
	grep -E '^scan flush: chain 4 on clk, [0-9]+ flops, 96 bits checked, [1-9][0-9]* wrong' $(OWN_TEST_DIR)/scan_flush/scan_flush.log
