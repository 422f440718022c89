# rebuild arithmetic unit tests: locator and byte column against the python golden

ARITH_DIR := tests/unit/arith
ARITH_BUILD := build/unit/arith
ARITH_RTL := rtl/frx_gf_pkg.sv $(ARITH_DIR)/stub/frx_icg.sv rtl/frx_locator.sv rtl/frx_column.sv
ARITH_UNITS := 2 3 4
ARITH_PYTHON ?= python3

# column runs as stall percent and gap percent pairs; 0:0 is the full rate
ARITH_PACING := 30:10 0:0 70:20 50:50

.PHONY: unit-arith
unit-arith: $(ARITH_BUILD)/lint.log \
            $(foreach units,$(ARITH_UNITS),$(ARITH_BUILD)/locator_$(units).log $(ARITH_BUILD)/column_$(units).log) \
            $(ARITH_BUILD)/column_icarus_4.log
	@echo "unit-arith: all runs passed"

$(ARITH_BUILD)/lint.log: $(ARITH_RTL)
	@mkdir -p $(ARITH_BUILD)
	for units in $(ARITH_UNITS); do \
	  verilator --lint-only -Wall -GFORNEY_UNITS=$$units --top-module frx_column $(ARITH_RTL) || exit 1; \
	  verilator --lint-only -Wall -GFORNEY_UNITS=$$units --top-module frx_locator $(ARITH_RTL) || exit 1; \
	done > $@.run 2>&1
	mv $@.run $@

.PRECIOUS: $(ARITH_BUILD)/column_%.cells $(ARITH_BUILD)/verilator_%/tb_column

# the cells file is written last, so it stands for all three vector files
$(ARITH_BUILD)/column_%.cells: $(ARITH_DIR)/golden.py
	@mkdir -p $(ARITH_BUILD)
	$(ARITH_PYTHON) $(ARITH_DIR)/golden.py --out $(ARITH_BUILD) --units $*

$(ARITH_BUILD)/locator_%.log: $(ARITH_BUILD)/column_%.cells $(ARITH_RTL) $(ARITH_DIR)/tb_locator.sv
	iverilog -g2012 -o $(ARITH_BUILD)/tb_locator_$*.vvp -P tb_locator.FORNEY_UNITS=$* \
	  $(ARITH_RTL) $(ARITH_DIR)/tb_locator.sv
	vvp -n $(ARITH_BUILD)/tb_locator_$*.vvp +vectors=$(ARITH_BUILD)/locator_$*.hex > $@.run
	grep -q '^PASS' $@.run
	mv $@.run $@

$(ARITH_BUILD)/verilator_%/tb_column: $(ARITH_RTL) $(ARITH_DIR)/tb_column.sv
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module tb_column \
	  -GFORNEY_UNITS=$* --Mdir $(ARITH_BUILD)/verilator_$* -o tb_column \
	  $(ARITH_RTL) $(ARITH_DIR)/tb_column.sv > $(ARITH_BUILD)/verilator_$*.log 2>&1

$(ARITH_BUILD)/column_%.log: $(ARITH_BUILD)/verilator_%/tb_column $(ARITH_BUILD)/column_%.cells
	rm -f $@.run
	seed=1; for pacing in $(ARITH_PACING); do \
	  seed=$$((seed + 1)); \
	  $(ARITH_BUILD)/verilator_$*/tb_column +vectors=$(ARITH_BUILD)/column_$*.hex \
	    +cells=$$(cat $(ARITH_BUILD)/column_$*.cells) +stall=$${pacing%:*} +gap=$${pacing#*:} +seed=$$seed \
	    >> $@.run 2>&1 || exit 1; \
	done
	test $$(grep -c '^PASS' $@.run) -eq $(words $(ARITH_PACING))
	mv $@.run $@

# four-state run, the same bench under icarus
$(ARITH_BUILD)/column_icarus_4.log: $(ARITH_BUILD)/column_4.cells $(ARITH_RTL) $(ARITH_DIR)/tb_column.sv
	iverilog -g2012 -o $(ARITH_BUILD)/tb_column_4.vvp -P tb_column.FORNEY_UNITS=4 \
	  $(ARITH_RTL) $(ARITH_DIR)/tb_column.sv
	vvp -n $(ARITH_BUILD)/tb_column_4.vvp +vectors=$(ARITH_BUILD)/column_4.hex \
	  +cells=$$(cat $(ARITH_BUILD)/column_4.cells) > $@.run
	grep -q '^PASS' $@.run
	mv $@.run $@
