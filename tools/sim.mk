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

# Reset drops against the enables of both crossings and the tower input gates,
# for the grade given or, with no GRADE, for the three levels side by side
.PHONY: crossing-reset crossing-reset-test $(addprefix crossing-reset-,$(GRADES))
CROSSING_RESET = sh tools/poppy_crossing_reset.sh
CROSSING_RESET_TEST = build/crossing_reset/bad_rtl

ifeq ($(ALL_LEVELS),yes)
crossing-reset:
	$(MAKE) -k -j3 --no-print-directory $(addprefix crossing-reset-,$(GRADES))
else
crossing-reset:
	$(CROSSING_RESET)
endif

$(addprefix crossing-reset-,$(GRADES)): crossing-reset-%:
	$(MAKE) --no-print-directory GRADE=$* crossing-reset

# The check must fail on a copy of the RTL whose crossing resets assert
# asynchronously again, and name the enables that move between edges
crossing-reset-test:
	rm -rf $(CROSSING_RESET_TEST)
	mkdir -p $(CROSSING_RESET_TEST)
	cp -r rtl $(CROSSING_RESET_TEST)/rtl
	sed -i 's/^  reset_sync_clocked \(u_p\?rst_any_sync\) (/  reset_sync \1 (/' $(CROSSING_RESET_TEST)/rtl/eg_finder.sv
	test $$(grep -c '^  reset_sync u_p\?rst_any_sync (' $(CROSSING_RESET_TEST)/rtl/eg_finder.sv) -eq 2
	! RTL_DIR=$(CURDIR)/$(CROSSING_RESET_TEST)/rtl OUT=$(CURDIR)/$(CROSSING_RESET_TEST)/run $(CROSSING_RESET) \
	  > $(CROSSING_RESET_TEST)/check.log 2>&1
	cat $(CROSSING_RESET_TEST)/check.log
	grep -q '^crossing reset check FAILED' $(CROSSING_RESET_TEST)/check.log
	grep -q 'CROSSING RESET FAIL: [0-9]* drops, [1-9][0-9]* enable moves' $(CROSSING_RESET_TEST)/run/run.log
	@for enable in u_cfg_sync.copy u_cfg_sync.start u_status_sync.load u_status_sync.copy; do \
	  grep -q "$$enable changed to . at .*dropped" $(CROSSING_RESET_TEST)/run/run.log || \
	    { echo "crossing reset test FAILED: no move of $$enable reported"; exit 1; }; \
	done
