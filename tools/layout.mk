# Layout stages on the router

LAYOUT_TOOL ?= laypnr
LAYOUT_THREADS ?= 8

# The router's tree builder spends skew on timing unless it is bounded. At
# 40 ps the tree keeps half of the specification's 80 ps for the macros and
# for routing.
export CTS_TOOL_OPTIONS = -max_skew 40

# One flow script a stage, logged under the stage's name. The run fails where
# a constraint matched nothing, which the router only warns of.
UNMATCHED = STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471
define layout_stage
@mkdir -p $(BUILD)/logs $(BUILD)/reports
$(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) -log $(BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null \
  || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
@! grep -E '$(UNMATCHED)' $(BUILD)/logs/$(1).log || { echo "$(1): a constraint matches nothing"; exit 1; }
@grep -E '^(floorplan|scan|place|cts|grt|route|eco|final|views):|^worst slack|^tns' $(BUILD)/logs/$(1).log || true
endef

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call layout_stage,floorplan)

$(BUILD)/3_1_global_place.odb: $(BUILD)/stamps/global_place $(BUILD)/2_floorplan.odb
	$(call layout_stage,global_place)

$(BUILD)/3_place.odb: $(BUILD)/stamps/place $(BUILD)/3_1_global_place.odb
	$(call layout_stage,place)

$(BUILD)/2_floorplan.def: $(BUILD)/2_floorplan.odb ;
$(BUILD)/3_1_global_place.def $(BUILD)/3_1_global_place.v: $(BUILD)/3_1_global_place.odb ;
$(BUILD)/3_place.def $(BUILD)/3_place.v: $(BUILD)/3_place.odb ;

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts $(BUILD)/3_place.odb
	$(call layout_stage,cts)

$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/global_route $(BUILD)/4_cts.odb
	$(call layout_stage,global_route)

$(BUILD)/5_2_route.odb: $(BUILD)/stamps/route $(BUILD)/5_1_grt.odb
	$(call layout_stage,route)

$(BUILD)/5_3_eco.odb: $(BUILD)/stamps/eco $(BUILD)/5_2_route.odb
	$(call layout_stage,eco)

$(BUILD)/6_final.odb: $(BUILD)/stamps/final $(BUILD)/5_3_eco.odb
	$(call layout_stage,final)

$(BUILD)/4_cts.def: $(BUILD)/4_cts.odb ;
$(BUILD)/5_2_route.def: $(BUILD)/5_2_route.odb ;
$(BUILD)/final.def $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/6_final.odb ;

# Hand-off views, one session for each corner, each mode and the abstract
define view_session
@mkdir -p $(BUILD)/handoff $(BUILD)/logs
VIEW=$(1) $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) -log $(BUILD)/logs/views_$(1).log \
  flow/views.tcl > /dev/null || { tail -20 $(BUILD)/logs/views_$(1).log; exit 1; }
@! grep -E '$(UNMATCHED)' $(BUILD)/logs/views_$(1).log || { echo "views $(1): a constraint matches nothing"; exit 1; }
@grep -E '^views:' $(BUILD)/logs/views_$(1).log || true
endef

$(BUILD)/handoff/eg_finder_%.lib $(BUILD)/handoff/eg_finder_%.spef: $(BUILD)/stamps/views $(BUILD)/6_final.odb
	$(call view_session,$*)

$(BUILD)/handoff/eg_finder_%.sdc: $(BUILD)/stamps/views $(BUILD)/6_final.odb $(BUILD)/handoff/eg_finder_slow.spef \
  $(BUILD)/handoff/eg_finder_fast.spef
	$(call view_session,$*)

$(BUILD)/handoff/eg_finder.lef $(BUILD)/handoff/eg_finder.v &: $(BUILD)/stamps/views $(BUILD)/6_final.odb
	$(call view_session,abstract)
