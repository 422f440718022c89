# share of flops behind a clock gate and their data activity on the bench's workload, by unit

GATING_DIR := build/gating
GATING_NETLIST ?= $(FLOW_DIR)/1_synth.v
GATING_VCD := $(GATING_DIR)/workload.vcd
GATING_OUT ?= $(GATING_DIR)/report.txt
GATING_FAULTS := $(GATING_DIR)/faults

.PHONY: gating_report gating_report_fault

# The bench is built again with a second top module that dumps the design's signals, since the locked
# bench writes no file.
$(GATING_DIR)/obj/Vgating: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) scripts/gating_dump.sv
	mkdir -p $(GATING_DIR)
	verilator --binary --timing --trace -j 4 -Wno-fatal -Wno-MULTITOP --prefix Vgating -Mdir $(GATING_DIR)/obj \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) scripts/gating_dump.sv > $(GATING_DIR)/build.log 2>&1 \
	  || { tail -40 $(GATING_DIR)/build.log; exit 1; }

$(GATING_VCD): $(GATING_DIR)/obj/Vgating
	$< +test=workload +period_ns=$(BENCH_PERIOD_NS) +dump=$@.partial > $(GATING_DIR)/workload.log 2>&1
	grep -v '^- ' $(GATING_DIR)/workload.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { tail -20 $(GATING_DIR)/workload.log; exit 1; }
	mv $@.partial $@

gating_report: $(GATING_VCD)
	python3 scripts/gating_report.py $(GATING_NETLIST) $(GATING_VCD) $(GATING_OUT)

# Each case damages a copy of the netlist or of the dump. The unchanged pair must pass first, so that
# each damage is the only cause.
gating_report_on = python3 scripts/gating_report.py $$F/$(1).v $$F/$(1).vcd $$F/$(1).txt > $$F/$(1).log 2>&1
gating_expect_pass = if $(gating_report_on); then \
	  echo "passed $(1): $$(tail -1 $$F/$(1).log | cut -c1-100)"; \
	else \
	  echo "failed $(1): the files as they are stop the report"; tail -3 $$F/$(1).log; missed=$$((missed + 1)); \
	fi;
gating_expect_stop = if $(gating_report_on); then \
	  echo "missed $(1): the report was written"; missed=$$((missed + 1)); \
	elif grep -q -E -- '$(2)' $$F/$(1).log; then \
	  echo "caught $(1): $$(grep -m1 -E -- '$(2)' $$F/$(1).log | cut -c1-160)"; \
	else \
	  echo "missed $(1): no '$(2)'"; tail -3 $$F/$(1).log; missed=$$((missed + 1)); \
	fi;
gating_pair = ln -sfn $(abspath $(GATING_NETLIST)) $$F/$(1).v && ln -sfn $(abspath $(GATING_VCD)) $$F/$(1).vcd;

# damages
gating_cut_pin = awk '!done && /^ *\.CLK\(/ { print substr($$0, 1, 9); done = 1; next } { print }'
gating_loose_clock = awk '!done && /^ *\.CLK\(clk\)/ { sub(/\.CLK\(clk\)/, ".CLK(clk_stray)"); done = 1 } { print }'
gating_cut_change = awk 'BEGIN { body = 0 } /enddefinitions/ { body = 1 } \
	body && !done && /^b[01]+ / { print "b1?0 " substr($$0, index($$0, " ") + 1); done = 1; next } { print }'
gating_drop_clock = sed '/\$$var wire 1 [^ ]* axi_clk \$$end/d'

gating_report_fault: $(GATING_VCD)
	@rm -rf $(GATING_FAULTS)
	@mkdir -p $(GATING_FAULTS)
	@set -e; F=$(GATING_FAULTS); \
	$(call gating_pair,unchanged) \
	$(call gating_pair,no_netlist) rm $$F/no_netlist.v; \
	$(call gating_pair,no_dump) rm $$F/no_dump.vcd; \
	$(call gating_pair,cut_pin) rm $$F/cut_pin.v; $(gating_cut_pin) $(GATING_NETLIST) > $$F/cut_pin.v; \
	$(call gating_pair,loose_clock) rm $$F/loose_clock.v; $(gating_loose_clock) $(GATING_NETLIST) > $$F/loose_clock.v; \
	$(call gating_pair,cut_change) rm $$F/cut_change.vcd; $(gating_cut_change) $(GATING_VCD) > $$F/cut_change.vcd; \
	$(call gating_pair,no_clock) rm $$F/no_clock.vcd; $(gating_drop_clock) $(GATING_VCD) > $$F/no_clock.vcd
	@missed=0; F=$(GATING_FAULTS); \
	$(call gating_expect_pass,unchanged) \
	$(call gating_expect_stop,no_netlist,no_netlist\.v does not exist) \
	$(call gating_expect_stop,no_dump,no_dump\.vcd does not exist) \
	$(call gating_expect_stop,cut_pin,cut_pin\.v line [0-9]+ unparsed) \
	$(call gating_expect_stop,loose_clock,clock net clk_stray of flop) \
	$(call gating_expect_stop,cut_change,cut_change\.vcd line [0-9]+ unparsed) \
	$(call gating_expect_stop,no_clock,does not hold frx_tb\.dut\.axi_clk) \
	if [ $$missed -gt 0 ]; then echo "gating report faults: $$missed missed"; exit 1; fi; \
	echo "gating report faults: all caught"
