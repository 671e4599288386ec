# Synthesis and equivalence checking

BUILD ?= build/eg_finder
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SYNTH_PARAMETERS ?=
SYNTH_DEFINES ?=
SYNTH_SDC ?= constraints/func.sdc
export SYNTH_SDC
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

SYNTH_NETLIST = $(BUILD)/synth.v
SYNTH_CONSTRAINTS = $(SYNTH_SDC) constraints/eg_finder.sdc

.PHONY: synth equiv

# Synthesis
synth: $(SYNTH_NETLIST)

define synthesize
@mkdir -p $(1)
rm -rf $(1)/synth_stages
$(GATESYN) tools/synth.tcl $(1) $(addprefix -D,$(SYNTH_DEFINES)) $(SYNTH_PARAMETERS) $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
@grep -h "FLOW-040\|FLOW-042" $(1)/synth.log || true
@cat $(1)/synth_results.txt $(1)/synth_vt.txt
endef

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SYNTH_CONSTRAINTS) $(DESIGN_JSON)
	$(call synthesize,$(BUILD),$(RTL_FILES))

# Equivalence of a netlist with the RTL, by default the synthesized netlist.
# eqcheck refuses paths through links and inputs in its own folder, so the job
# runs in the real build folder with its inputs copied one level below.
EQUIV_FILES = $(RTL_FILES)
EQUIV_SYNTH = $(BUILD)
EQUIV_NETLIST ?= $(EQUIV_SYNTH)/synth.v
EQUIV_NAME ?= $(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_DIR = $(abspath $(shell mkdir -p $(BUILD) && readlink -f $(BUILD)))/equiv_$(EQUIV_NAME)

# The synthesis stages guide eqcheck from the RTL to a netlist that they
# built. EQUIV_HINTS=no leaves them out for a netlist that layout has changed.
EQUIV_HINTS ?= yes

# Layout slows some macro clock buffers with RVT cells, which synthesis does
# not read.
EQUIV_LIBRARIES = $(shell cat $(EQUIV_SYNTH)/synth_libraries.txt) \
  $(dir $(firstword $(shell cat $(EQUIV_SYNTH)/synth_libraries.txt)))asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH)/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top eg_finder $(addprefix --lib ,$(EQUIV_LIBRARIES)) \
	  $(addprefix -D ,$(SYNTH_DEFINES)) $(addprefix -G ,$(SYNTH_PARAMETERS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/without_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v eg_finder scan_out
	cp -r $(EQUIV_SYNTH)/synth_stages $(EQUIV_DIR)/in/stages
	sed "s|@LIBRARIES@|$$(printf "'%s'\n" $(EQUIV_LIBRARIES) | paste -sd, - | sed 's/,/, /g')|" tools/equiv.yaml \
	  $(if $(filter no,$(EQUIV_HINTS)),| grep -v '^hints:') > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" $(EQUIV_DIR)/eqcheck.out || tail -5 $(EQUIV_DIR)/eqcheck.out; exit $$status
