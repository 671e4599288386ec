# Register file reads and writes of release 1.0 against the current RTL, in the simulator

.PHONY: read-compare read-compare-release read-compare-test read-compare-mutant-12 read-compare-gate-open

READ_COMPARE = build/read_compare
READ_RELEASE = ee21e8a
READ_TESTS = workload conflict

# The release RTL is taken from git on every run, so a stale copy cannot pass
read-compare-release:
	rm -rf $(READ_COMPARE)/release
	mkdir -p $(READ_COMPARE)/release
	git archive $(READ_RELEASE) rtl | tar -x -C $(READ_COMPARE)/release

# Every run and every comparison reports on its own, and any failure fails the target
read-compare: read-compare-release
	@status=0; \
	for test in $(READ_TESTS); do \
	  sh tools/read_log.sh $(READ_COMPARE)/release/rtl $$test $(READ_COMPARE)/release || status=1; \
	  sh tools/read_log.sh rtl $$test $(READ_COMPARE)/current || status=1; \
	  python3 scripts/compare_reads.py --names 1.0 1.1 --title "$$test run" \
	    $(READ_COMPARE)/release/$$test.access $(READ_COMPARE)/current/$$test.access \
	    | tee $(READ_COMPARE)/$$test.compare; \
	  if ! grep -q '^register file accesses PASS' $(READ_COMPARE)/$$test.compare; then status=1; fi; \
	done; \
	exit $$status

# The comparison must fail on a copy of the current RTL whose read gates open
# one cycle after ren. The bench may fail on that copy too, so its log is kept.
read-compare-test: read-compare-release
	rm -rf $(READ_COMPARE)/bad $(READ_COMPARE)/bad_rtl
	cp -r rtl $(READ_COMPARE)/bad_rtl
	sed -i 's/^  clock_gate u_read_gate (/  logic ren_late;\n\n  always_ff @(posedge clk) begin\n    ren_late <= ren;\n  end\n\n&/; s/^    \.en      (ren),/    .en      (ren_late),/' \
	  $(READ_COMPARE)/bad_rtl/sram_1r1w_64x64.sv
	grep -q '\.en      (ren_late)' $(READ_COMPARE)/bad_rtl/sram_1r1w_64x64.sv
	sh tools/read_log.sh $(READ_COMPARE)/release/rtl workload $(READ_COMPARE)/release
	sh tools/read_log.sh $(READ_COMPARE)/bad_rtl workload $(READ_COMPARE)/bad keep || true
	! python3 scripts/compare_reads.py --names 1.0 faulty --title "workload run, faulty read gate" \
	  $(READ_COMPARE)/release/workload.access $(READ_COMPARE)/bad/workload.access \
	  > $(READ_COMPARE)/bad/workload.compare
	cat $(READ_COMPARE)/bad/workload.compare
	grep '^register file accesses FAILED' $(READ_COMPARE)/bad/workload.compare
	grep -q 'u_bank_[0-9]*: read [0-9]*: 1.0 cycle' $(READ_COMPARE)/bad/workload.compare

# Mutant 12 of the 1.1 sign-off draw holds wen_in of bank 4's macro at 1. The
# copy gives that pin a net of its own, so the force in tests/cases leaves the
# write gate's enable as it is. The target passes only when the comparison
# fails on bank 4's write clock edges without an access and on nothing else.
READ_MUTANT = $(READ_COMPARE)/mutant_12

read-compare-mutant-12: read-compare-release
	rm -rf $(READ_MUTANT)
	mkdir -p $(READ_MUTANT)
	cp -r rtl $(READ_MUTANT)/rtl
	sed -i 's/^  fakeregfile_64x64 u_macro (/  logic macro_wen;\n\n  assign macro_wen = wen;\n\n&/; s/^    \.wen_in    (wen),/    .wen_in    (macro_wen),/' \
	  $(READ_MUTANT)/rtl/sram_1r1w_64x64.sv
	grep -q '\.wen_in    (macro_wen)' $(READ_MUTANT)/rtl/sram_1r1w_64x64.sv
	@status=0; \
	for test in $(READ_TESTS); do \
	  sh tools/read_log.sh $(READ_COMPARE)/release/rtl $$test $(READ_COMPARE)/release || status=1; \
	  sh tools/read_log.sh -a tests/cases/mutant_12_write_pin.sv $(READ_MUTANT)/rtl $$test $(READ_MUTANT) || status=1; \
	  grep '^MUTANT 12 ' $(READ_MUTANT)/$$test.log || status=1; \
	  python3 scripts/compare_reads.py --names 1.0 mutant --title "$$test run, mutant 12" \
	    $(READ_COMPARE)/release/$$test.access $(READ_MUTANT)/$$test.access \
	    | tee $(READ_MUTANT)/$$test.compare; \
	  if grep -q '^register file accesses PASS' $(READ_MUTANT)/$$test.compare; then \
	    echo "mutant 12 FAILED: the $$test comparison passes on the mutant"; status=1; \
	  elif ! grep -q '^register file accesses FAILED: 1 of 17 macros' $(READ_MUTANT)/$$test.compare || \
	       ! grep -q '^  u_bank_4: [0-9]* wclk edges without an access in mutant' $(READ_MUTANT)/$$test.compare; then \
	    echo "mutant 12 FAILED: the $$test comparison does not fail on bank 4's write clock alone"; status=1; \
	  fi; \
	done; \
	exit $$status

# The write gate of bank 4 held open, with wen_in still on wen. The copy gives
# the gate's enable a net of its own for the force in tests/cases. The target
# passes only when each comparison fails on bank 4's write clock edges without
# an access and on nothing else.
READ_GATE_OPEN = $(READ_COMPARE)/gate_open

read-compare-gate-open: read-compare-release
	rm -rf $(READ_GATE_OPEN)
	mkdir -p $(READ_GATE_OPEN)
	cp -r rtl $(READ_GATE_OPEN)/rtl
	sed -i 's/^  clock_gate u_write_gate (/  logic gate_wen;\n\n  assign gate_wen = wen;\n\n&/; s/^    \.en      (wen),/    .en      (gate_wen),/' \
	  $(READ_GATE_OPEN)/rtl/sram_1r1w_64x64.sv
	grep -q '\.en      (gate_wen)' $(READ_GATE_OPEN)/rtl/sram_1r1w_64x64.sv
	grep -q '\.wen_in    (wen)' $(READ_GATE_OPEN)/rtl/sram_1r1w_64x64.sv
	@status=0; \
	for test in $(READ_TESTS); do \
	  sh tools/read_log.sh $(READ_COMPARE)/release/rtl $$test $(READ_COMPARE)/release || status=1; \
	  sh tools/read_log.sh -a tests/cases/write_gate_open.sv $(READ_GATE_OPEN)/rtl $$test $(READ_GATE_OPEN) || status=1; \
	  grep '^GATE OPEN .* in [1-9][0-9]* of ' $(READ_GATE_OPEN)/$$test.log || status=1; \
	  python3 scripts/compare_reads.py --names 1.0 open --title "$$test run, bank 4 write gate open" \
	    $(READ_COMPARE)/release/$$test.access $(READ_GATE_OPEN)/$$test.access \
	    | tee $(READ_GATE_OPEN)/$$test.compare; \
	  if ! grep -q '^register file accesses FAILED: 1 of 17 macros differ or fail, 1 findings$$' $(READ_GATE_OPEN)/$$test.compare || \
	     ! grep -q '^  u_bank_4: [0-9]* wclk edges without an access in open, first in cycle [0-9]*$$' $(READ_GATE_OPEN)/$$test.compare; then \
	    echo "write gate open FAILED: the $$test comparison does not fail on bank 4's write clock alone"; status=1; \
	  fi; \
	done; \
	exit $$status
