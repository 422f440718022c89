# a small top that reads frx from its LEF and Liberty, timed against flat timing of the block's netlist

TOP_CHECK_DIR ?= $(VIEWS_DIR)/top_check
TOP_VIEWS ?= $(VIEWS_DIR)
TOP_PINS ?= $(VIEWS_DIR)/work/frx.pins
# how far the views' slack may lie above and below flat timing, in ps
TOP_CHECK_TOLERANCE ?= 1.0 5.0
TOP_CHECK_SCRIPTS := scripts/top_check
TOP_CHECK_ENV = FLOW_VARS=$(FLOW_DIR)/vars.tcl TOP_CHECK_DIR=$(TOP_CHECK_DIR) TOP_CHECK_TOLERANCE="$(TOP_CHECK_TOLERANCE)" \
  VIEWS_PORTS=$(VIEWS_PORTS)

# flat timing of the block's own netlist and parasitics, one corner a session
$(TOP_CHECK_DIR)/flat_%.slacks: $(VIEWS_DIR)/frx.v $(VIEWS_DIR)/frx_%.spef $(TOP_CHECK_SCRIPTS)/flat.tcl \
  $(TOP_CHECK_SCRIPTS)/slacks.tcl $(TOP_CHECK_SCRIPTS)/frx_top.sdc flow/frx_func.sdc
	@mkdir -p $(TOP_CHECK_DIR)
	$(TOP_CHECK_ENV) TOP_CORNER=$* TOP_FLAT_VIEWS=$(VIEWS_DIR) $(VIEWS_STA) $(TOP_CHECK_SCRIPTS)/flat.tcl \
	  > $(TOP_CHECK_DIR)/flat_$*.log 2>&1 || { tail -20 $(TOP_CHECK_DIR)/flat_$*.log; exit 1; }

# the top from the views in a folder, at one corner, its slacks and report written to a folder of its own
top_check_view = $(TOP_CHECK_ENV) TOP_CORNER=$(2) TOP_VIEWS=$(1) TOP_PINS=$(3) TOP_CHECK_OUT=$(4) \
  $(VIEWS_OPENROAD) $(TOP_CHECK_SCRIPTS)/view.tcl

.PHONY: top_check top_check_fault
.NOTPARALLEL: top_check top_check_fault
top_check: $(TOP_CHECK_DIR)/flat_slow.slacks $(TOP_CHECK_DIR)/flat_fast.slacks $(TOP_PINS) \
  $(addprefix $(TOP_VIEWS)/,frx.lef frx_slow.lib frx_fast.lib)
	@failed=""; \
	for corner in slow fast; do \
	  $(call top_check_view,$(TOP_VIEWS),$$corner,$(TOP_PINS),$(TOP_CHECK_DIR)) > $(TOP_CHECK_DIR)/view_$$corner.log 2>&1 \
	    || failed="$$failed $$corner"; \
	  grep -E '^(pass|FAIL|note|check |setup|hold|top_check|error|Error)' $(TOP_CHECK_DIR)/view_$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "top check failed:$$failed"; exit 1; fi; \
	echo "top check: all passed"

top_check_expect = if $(3) > $(TOP_FAULTS)/$(1).log 2>&1; then \
	  echo "missed $(1): the check passed"; missed=$$((missed + 1)); \
	elif grep -q -E -- '$(2)' $(TOP_FAULTS)/$(1).log; then \
	  echo "caught $(1): $$(grep -m1 -E -- '$(2)' $(TOP_FAULTS)/$(1).log | cut -c1-160)"; \
	else \
	  echo "missed $(1): no '$(2)'"; tail -3 $(TOP_FAULTS)/$(1).log; missed=$$((missed + 1)); \
	fi;

# Faults: the slow view handed off as the fast one, and one pin moved by 2 um along its edge in the LEF. Each
# must fail the check that passes on the good views.
TOP_FAULTS := $(TOP_CHECK_DIR)/faults
top_check_fault: top_check
	@rm -rf $(TOP_FAULTS)
	@mkdir -p $(TOP_FAULTS)/wrong_corner $(TOP_FAULTS)/moved_pin
	ln -sf $(abspath $(TOP_VIEWS))/frx.lef $(abspath $(TOP_VIEWS))/frx_slow.lib $(TOP_FAULTS)/wrong_corner/
	sed 's/^library (frx_slow)/library (frx_fast)/' $(TOP_VIEWS)/frx_slow.lib > $(TOP_FAULTS)/wrong_corner/frx_fast.lib
	ln -sf $(abspath $(TOP_VIEWS))/frx_slow.lib $(abspath $(TOP_VIEWS))/frx_fast.lib $(TOP_FAULTS)/moved_pin/
	awk '/^  PIN eg_valid$$/ { pin = 1 } pin && /^  END eg_valid$$/ { pin = 0 } \
	  pin && $$1 == "RECT" { $$3 += 2; $$5 += 2; $$0 = "        " $$0 } { print }' \
	  $(TOP_VIEWS)/frx.lef > $(TOP_FAULTS)/moved_pin/frx.lef
	@diff $(TOP_VIEWS)/frx.lef $(TOP_FAULTS)/moved_pin/frx.lef | head -4
	@missed=0; \
	$(call top_check_expect,wrong_corner,^FAIL fast_hold ,$(call top_check_view,$(TOP_FAULTS)/wrong_corner,fast,$(TOP_PINS),$(TOP_FAULTS)/wrong_corner)) \
	$(call top_check_expect,moved_pin,^FAIL slow_pin_positions .*eg_valid,$(call top_check_view,$(TOP_FAULTS)/moved_pin,slow,$(TOP_PINS),$(TOP_FAULTS)/moved_pin)) \
	if [ $$missed -gt 0 ]; then echo "top check faults: $$missed missed"; exit 1; fi; \
	echo "top check faults: all caught"
