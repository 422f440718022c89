# deskew control unit tests: directed scenarios and protocol monitors under verilator, and a four-state run under
# icarus that checks no control output is unknown after reset

DESKEW_CTL_DIR := tests/unit/deskew_ctl
DESKEW_CTL_BUILD := build/unit/deskew_ctl
DESKEW_CTL_RTL := rtl/frx_icg.sv rtl/frx_deskew_ctl.sv
DESKEW_CTL_MODELS := tests/sim_models/ICGx1_ASAP7_75t_L.sv
DESKEW_CTL_TB := $(DESKEW_CTL_DIR)/tb_deskew_ctl.sv
DESKEW_CTL_X_TB := $(DESKEW_CTL_DIR)/tb_deskew_ctl_x.sv
DESKEW_CTL_DUT := $(DESKEW_CTL_DIR)/deskew_ctl_dut.svh
DESKEW_CTL_SEEDS := 1 2 3 4

# each fault feeds a bad input to the check of the same name, which must then fail
DESKEW_CTL_FAULTS := load_slowest release_mask settled_passing active_range deadline_early start_window \
  resync_drain restart_skip read_rows counters slot_used

.PHONY: unit-deskew-ctl unit-deskew-ctl-faults
unit-deskew-ctl: $(DESKEW_CTL_BUILD)/lint.log $(DESKEW_CTL_BUILD)/verilator.log $(DESKEW_CTL_BUILD)/icarus.log
	@echo "unit-deskew-ctl: all runs passed"

$(DESKEW_CTL_BUILD)/lint.log: $(DESKEW_CTL_RTL) $(DESKEW_CTL_MODELS)
	@mkdir -p $(DESKEW_CTL_BUILD)
	verilator --lint-only -Wall --top-module frx_deskew_ctl $(DESKEW_CTL_MODELS) $(DESKEW_CTL_RTL) > $@.run 2>&1
	mv $@.run $@

$(DESKEW_CTL_BUILD)/verilator/tb_deskew_ctl: $(DESKEW_CTL_RTL) $(DESKEW_CTL_MODELS) $(DESKEW_CTL_TB) $(DESKEW_CTL_DUT)
	@mkdir -p $(DESKEW_CTL_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -I$(DESKEW_CTL_DIR) --top-module tb_deskew_ctl --Mdir $(DESKEW_CTL_BUILD)/verilator \
	  -o tb_deskew_ctl $(DESKEW_CTL_MODELS) $(DESKEW_CTL_RTL) $(DESKEW_CTL_TB) > $(DESKEW_CTL_BUILD)/verilator_build.log 2>&1 \
	  || (tail -40 $(DESKEW_CTL_BUILD)/verilator_build.log; exit 1)

$(DESKEW_CTL_BUILD)/verilator.log: $(DESKEW_CTL_BUILD)/verilator/tb_deskew_ctl
	rm -f $@.run
	for seed in $(DESKEW_CTL_SEEDS); do \
	  $< +seed=$$seed >> $@.run 2>&1 || exit 1; \
	done
	test $$(grep -c '^PASS' $@.run) -eq $(words $(DESKEW_CTL_SEEDS))
	mv $@.run $@

# four-state run
$(DESKEW_CTL_BUILD)/icarus.log: $(DESKEW_CTL_RTL) $(DESKEW_CTL_MODELS) $(DESKEW_CTL_X_TB) $(DESKEW_CTL_DUT)
	@mkdir -p $(DESKEW_CTL_BUILD)
	iverilog -g2012 -I $(DESKEW_CTL_DIR) -o $(DESKEW_CTL_BUILD)/tb_deskew_ctl_x.vvp $(DESKEW_CTL_MODELS) $(DESKEW_CTL_RTL) $(DESKEW_CTL_X_TB)
	vvp -n $(DESKEW_CTL_BUILD)/tb_deskew_ctl_x.vvp > $@.run
	grep -q '^PASS' $@.run
	mv $@.run $@

# each fault run must end in FAIL with its own check among the failures
unit-deskew-ctl-faults: $(DESKEW_CTL_BUILD)/verilator/tb_deskew_ctl $(DESKEW_CTL_BUILD)/icarus.log
	rm -f $(DESKEW_CTL_BUILD)/faults.log
	for fault in $(DESKEW_CTL_FAULTS); do \
	  $< +fault=$$fault > $(DESKEW_CTL_BUILD)/fault_$$fault.log 2>&1; \
	  grep -q "^CHECK $$fault .*FAIL" $(DESKEW_CTL_BUILD)/fault_$$fault.log || { echo "fault $$fault not caught"; exit 1; }; \
	  grep -q '^FAIL' $(DESKEW_CTL_BUILD)/fault_$$fault.log || { echo "fault $$fault run passed"; exit 1; }; \
	  echo "$$fault: $$(grep -c 'FAIL$$' $(DESKEW_CTL_BUILD)/fault_$$fault.log) checks failed:" \
	    $$(grep 'FAIL$$' $(DESKEW_CTL_BUILD)/fault_$$fault.log | awk '{print $$2}') >> $(DESKEW_CTL_BUILD)/faults.log; \
	done
	vvp -n $(DESKEW_CTL_BUILD)/tb_deskew_ctl_x.vvp +fault=unknown_output > $(DESKEW_CTL_BUILD)/fault_unknown_output.log
	grep -q '^CHECK unknown_output .*FAIL' $(DESKEW_CTL_BUILD)/fault_unknown_output.log || { echo "fault unknown_output not caught"; exit 1; }
	echo "unknown_output: $$(grep -c 'FAIL$$' $(DESKEW_CTL_BUILD)/fault_unknown_output.log) checks failed:" \
	  $$(grep 'FAIL$$' $(DESKEW_CTL_BUILD)/fault_unknown_output.log | awk '{print $$2}') >> $(DESKEW_CTL_BUILD)/faults.log
	cat $(DESKEW_CTL_BUILD)/faults.log
