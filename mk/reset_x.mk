# four-state reset simulation of the top under icarus, and its fault run

RESET_X_DIR := build/reset_x
RESET_X_TB := tests/reset_x/frx_reset_x_tb.sv
RESET_X_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_X_MODELS := tests/sim_models/ICGx1_ASAP7_75t_L.sv rtl/model/fakeregfile_128x64.sv
RESET_X_COMPILE := iverilog -g2012 -s frx_reset_x_tb

# icarus warns that it widens the sensitivity of processes with constant part selects, which is harmless
# any other message from the compiler fails the build
RESET_X_HARMLESS := sorry: constant selects in always_\* processes are not fully supported

.PHONY: reset_x reset_x_fault reset_x_tools

# Icarus Verilog 12 cannot evaluate the constant functions of the GF package and the locator, so 13 is needed
reset_x_tools:
	@command -v vvp >/dev/null || { echo "reset_x: vvp not found"; exit 1; }
	@version=$$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p'); \
	test "$${version:-0}" -ge 13 || { echo "reset_x: needs Icarus Verilog 13 or later, found '$$version'"; exit 1; }

$(RESET_X_DIR)/frx_reset_x_tb.vvp: $(RESET_X_RTL) $(RESET_X_MODELS) $(RESET_X_TB) | reset_x_tools
	mkdir -p $(RESET_X_DIR)
	$(RESET_X_COMPILE) -o $@ $(RESET_X_MODELS) $(RESET_X_RTL) $(RESET_X_TB) > $(RESET_X_DIR)/build.log 2>&1 \
	  || { cat $(RESET_X_DIR)/build.log; rm -f $@; exit 1; }
	! grep -v "$(RESET_X_HARMLESS)" $(RESET_X_DIR)/build.log || { rm -f $@; exit 1; }

# a run passes when vvp exits cleanly and its last message is RESET_X PASS
RESET_X_RUN := timeout 120 vvp -n $(RESET_X_DIR)/frx_reset_x_tb.vvp

# rst_n is released first with both pins at their minimum and the ready inputs low, then last with them high
reset_x: $(RESET_X_DIR)/frx_reset_x_tb.vvp
	$(RESET_X_RUN) > $(RESET_X_DIR)/core_first.log 2>&1 || { cat $(RESET_X_DIR)/core_first.log; exit 1; }
	grep '^RESET_X' $(RESET_X_DIR)/core_first.log
	test "$$(grep '^RESET_X' $(RESET_X_DIR)/core_first.log | tail -n 1)" = "RESET_X PASS"
	$(RESET_X_RUN) +core_reset_cycles=12 +ready_high > $(RESET_X_DIR)/register_first.log 2>&1 || { cat $(RESET_X_DIR)/register_first.log; exit 1; }
	grep '^RESET_X' $(RESET_X_DIR)/register_first.log
	test "$$(grep '^RESET_X' $(RESET_X_DIR)/register_first.log | tail -n 1)" = "RESET_X PASS"

# the copy of the egress loses the reset of eg_last, and the run must fail on that output alone
RESET_X_FAULT_DIR := $(RESET_X_DIR)/fault
RESET_X_FAULT_RTL := $(patsubst rtl/frx_egress.sv,$(RESET_X_FAULT_DIR)/frx_egress.sv,$(RESET_X_RTL))

reset_x_fault: $(RESET_X_RTL) $(RESET_X_MODELS) $(RESET_X_TB) | reset_x_tools
	mkdir -p $(RESET_X_FAULT_DIR)
	sed '/eg_last <= 1.b0;/d' rtl/frx_egress.sv > $(RESET_X_FAULT_DIR)/frx_egress.sv
	test "$$(diff rtl/frx_egress.sv $(RESET_X_FAULT_DIR)/frx_egress.sv | grep -c '^<')" = 1
	$(RESET_X_COMPILE) -o $(RESET_X_FAULT_DIR)/frx_reset_x_tb.vvp $(RESET_X_MODELS) $(RESET_X_FAULT_RTL) $(RESET_X_TB) \
	  > $(RESET_X_FAULT_DIR)/build.log 2>&1 || { cat $(RESET_X_FAULT_DIR)/build.log; exit 1; }
	! grep -v "$(RESET_X_HARMLESS)" $(RESET_X_FAULT_DIR)/build.log
	! timeout 120 vvp -n $(RESET_X_FAULT_DIR)/frx_reset_x_tb.vvp > $(RESET_X_FAULT_DIR)/run.log 2>&1
	grep '^RESET_X' $(RESET_X_FAULT_DIR)/run.log
	grep -q '^RESET_X FAIL$$' $(RESET_X_FAULT_DIR)/run.log
	test "$$(grep -c '^RESET_X unknown ' $(RESET_X_FAULT_DIR)/run.log)" = 1
	grep -q '^RESET_X unknown eg_last = x ' $(RESET_X_FAULT_DIR)/run.log
	@echo "reset_x_fault: the check failed on eg_last as expected"
