# Register file reads and writes of release 1.0 against the current RTL, in the simulator

.PHONY: read-compare read-compare-release read-compare-test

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
