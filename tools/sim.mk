# Four-state reset check in the simulator

.PHONY: reset-check reset-check-test

reset-check:
	sh tools/poppy_reset_check.sh

# The check must fail on a copy of the RTL whose sorter ignores the core reset
reset-check-test:
	rm -rf build/reset_x/bad_rtl
	mkdir -p build/reset_x
	cp -r rtl build/reset_x/bad_rtl
	sed -i 's/if (rst) begin/if (1'"'"'b0) begin/' build/reset_x/bad_rtl/cand_sorter.sv
	! RTL_DIR=$(CURDIR)/build/reset_x/bad_rtl sh tools/poppy_reset_check.sh > build/reset_x/bad_rtl.log 2>&1
	grep 'reset X check FAILED' build/reset_x/bad_rtl.log
