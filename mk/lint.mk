# lint and smoke test of the whole RTL, with simulation models of the kit's clock gate and of the memory

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MODELS := tests/sim_models/ICGx1_ASAP7_75t_L.sv rtl/model/fakeregfile_128x64.sv
LINT_WAIVERS := mk/lint_waivers.vlt

.PHONY: lint smoke

lint:
	verilator --lint-only -Wall --top-module frx $(LINT_WAIVERS) $(SIM_MODELS) $(RTL_FILES)

SMOKE_DIR := build/smoke
SMOKE_TB := tests/unit/top/frx_smoke_tb.sv

$(SMOKE_DIR)/Vfrx_smoke_tb: $(RTL_FILES) $(SIM_MODELS) $(SMOKE_TB)
	mkdir -p $(SMOKE_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module frx_smoke_tb -Mdir $(SMOKE_DIR) \
	  $(SIM_MODELS) $(RTL_FILES) $(SMOKE_TB) > $(SMOKE_DIR)/build.log 2>&1 || (tail -40 $(SMOKE_DIR)/build.log; exit 1)

smoke: $(SMOKE_DIR)/Vfrx_smoke_tb
	$(SMOKE_DIR)/Vfrx_smoke_tb | tee $(SMOKE_DIR)/run.log
	grep -q "^SMOKE PASS" $(SMOKE_DIR)/run.log
