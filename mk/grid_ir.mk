# Static drop of the grid stage's grid on a routed database of an earlier run: its supply wiring is
# replaced by what flow/scripts/pdn.tcl builds, and signoff's ir check runs on the result with the
# workload's power. It fails when either rail drops more than the block's own budget of 1%.

GRID_IR_FROM ?= $(FLOW_DIR)
GRID_IR_PDN ?= flow/scripts/pdn.tcl
GRID_IR_DIR ?= build/grid/ir
GRID_IR_OUT ?= build/signoff/grid_ir
GRID_IR_LIMIT ?= 1.0
GRID_IR_OPENROAD = FLOW_DIR=$(GRID_IR_DIR) FLOW_VARS=$(GRID_IR_FROM)/vars.tcl \
  openroad -exit -no_init -no_splash -threads 4

.PHONY: grid_ir
grid_ir:
	rm -rf $(GRID_IR_DIR) $(GRID_IR_OUT)
	mkdir -p $(GRID_IR_DIR)
	STAGE_INPUT=$(GRID_IR_FROM)/final.odb STAGE_OUTPUT=$(GRID_IR_DIR)/stripped.odb \
	  $(GRID_IR_OPENROAD) flow/scripts/grid_strip.tcl > $(GRID_IR_DIR)/strip.log 2>&1 \
	  || { tail -20 $(GRID_IR_DIR)/strip.log; exit 1; }
	STAGE_INPUT=$(GRID_IR_DIR)/stripped.odb STAGE_OUTPUT=$(GRID_IR_DIR)/final.odb \
	  $(GRID_IR_OPENROAD) $(GRID_IR_PDN) > $(GRID_IR_DIR)/pdn.log 2>&1 \
	  || { tail -20 $(GRID_IR_DIR)/pdn.log; exit 1; }
	ln -s $(CURDIR)/$(GRID_IR_FROM)/1_synth.v $(CURDIR)/$(GRID_IR_FROM)/final.gds $(GRID_IR_DIR)/
	signoff run signoff/frx.toml -D flow=$(GRID_IR_DIR) --only ir -j 4 --out $(GRID_IR_OUT) \
	  > $(GRID_IR_DIR)/signoff.log 2>&1 || true
	tail -6 $(GRID_IR_DIR)/signoff.log
	python3 flow/scripts/grid_ir.py $(GRID_IR_OUT)/report.json $(GRID_IR_LIMIT)
