# Four-state reset check in the simulator, on the RTL and the synthesized netlist

.PHONY: reset-check reset-check-test

RESET_NETLIST ?= $(NETLIST)

# Both views run, each reporting on its own. The netlist is synthesized first
# where the RTL is newer, so a patched copy of the RTL is checked as built.
reset-check: $(RESET_NETLIST)
	@status=0; \
	sh tools/poppy_reset_check.sh rtl || status=1; \
	sh tools/poppy_reset_check.sh netlist $(RESET_NETLIST) || status=1; \
	exit $$status

# The check must fail on a copy of the RTL whose sorter ignores the core reset
reset-check-test:
	rm -rf build/reset_x/bad_rtl
	mkdir -p build/reset_x
	cp -r rtl build/reset_x/bad_rtl
	sed -i 's/if (rst) begin/if (1'"'"'b0) begin/' build/reset_x/bad_rtl/cand_sorter.sv
	! RTL_DIR=$(CURDIR)/build/reset_x/bad_rtl sh tools/poppy_reset_check.sh rtl > build/reset_x/bad_rtl.log 2>&1
	grep 'reset X check FAILED' build/reset_x/bad_rtl.log
