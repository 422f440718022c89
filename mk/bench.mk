# top-level testbench on the RTL, every run of design.json's bench

BENCH_DIR := build/bench
BENCH_TOP := frx_tb
BENCH_FILES := tb/frx_tb.sv
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS := tests/sim_models/ICGx1_ASAP7_75t_L.sv rtl/model/fakeregfile_128x64.sv
BENCH_TESTS := workload erasures lost lock timeout window backpressure restart resets enable relock csr
BENCH_PERIOD_NS := 0.889

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/V$(BENCH_TOP)

# The binary takes the time at which the build began, so that a source edited during the build is newer.
$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	start=$$(date +%s); \
	verilator --binary --timing -j 4 -Wno-fatal --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }; \
	touch -d @$$start $@

# A run passes when it exits cleanly, prints no BENCH FAIL or error, and its last line before the
# simulator's own report lines (those starting with "- ") is BENCH PASS.
bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@rm -f $(BENCH_DIR)/summary.txt
	@for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/V$(BENCH_TOP) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=FAIL; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q '^BENCH FAIL\|%Error' $(BENCH_DIR)/$$test.log; then verdict=pass; fi; \
	  printf '%-14s %-5s %6.2f s %s\n' $$test $$verdict $$seconds "$$(grep '^FIGURE' $(BENCH_DIR)/$$test.log | tr '\n' ' ')" \
	    | tee -a $(BENCH_DIR)/summary.txt; \
	done
	@! grep -q ' FAIL ' $(BENCH_DIR)/summary.txt
