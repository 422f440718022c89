# hand-off views from the routed database, each read back after it is written

VIEWS_DIR ?= build/views
VIEWS_DB ?= $(FLOW_DIR)/final.odb
VIEWS_GDS ?= $(FLOW_DIR)/final.gds
VIEWS_PORTS_NETLIST ?= $(FLOW_DIR)/1_synth.v
VIEWS_PARASITICS ?= extract
VIEWS_THREADS := 2

VIEWS_SCRIPTS := flow/scripts/views
VIEWS_PORTS := $(VIEWS_DIR)/work/ports.ref
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,frx.gds frx.lef frx.v frx_slow.lib frx_fast.lib frx_slow.spef frx_fast.spef \
  frx_func_slow.sdc frx_func_fast.sdc frx_shift_slow.sdc frx_shift_fast.sdc)
VIEWS_ENV = FLOW_VARS=$(FLOW_DIR)/vars.tcl VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_PORTS=$(VIEWS_PORTS) LAYER_TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEWS_OPENROAD := openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)
VIEWS_STA := sta -exit -no_init -no_splash -threads $(VIEWS_THREADS)

# session NAME, settings, command: the log goes to logs/NAME.log, and its tail is shown when the session fails
views_session = @mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work; \
  $(VIEWS_ENV) $(2) env time -f '$(1) %e s %M kB' -a -o $(VIEWS_DIR)/times.txt $(3) > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
  || { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }

# The flow's results are read here and never made, so that no view starts a stage of the flow. Each is
# tracked by its hash.
views_input = @mkdir -p $(@D); test -f $(1) || { echo "$(1) does not exist"; exit 1; }; \
  { sha256sum $(1); echo '$(2)'; } > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/work/database.hash: FORCE
	$(call views_input,$(VIEWS_DB),$(VIEWS_PARASITICS))

$(VIEWS_DIR)/work/gds.hash: FORCE
	$(call views_input,$(VIEWS_GDS))

$(VIEWS_DIR)/work/netlist.hash: FORCE
	$(call views_input,$(VIEWS_PORTS_NETLIST))

# views
$(VIEWS_DIR)/frx_%.lib $(VIEWS_DIR)/frx_%.spef $(VIEWS_DIR)/work/frx_%.driven.lib: $(VIEWS_DIR)/work/database.hash \
  $(VIEWS_SCRIPTS)/open.tcl $(VIEWS_SCRIPTS)/corner.tcl $(VIEWS_SCRIPTS)/tables.tcl flow/frx_func.sdc
	$(call views_session,corner_$*,VIEWS_CORNERS=$*,$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/corner.tcl)

$(VIEWS_DIR)/frx.lef $(VIEWS_DIR)/frx.v $(VIEWS_DIR)/work/frx.abstract.lef $(VIEWS_DIR)/work/frx.pins &: $(VIEWS_DIR)/work/database.hash \
  $(VIEWS_SCRIPTS)/open.tcl $(VIEWS_SCRIPTS)/design.tcl
	$(call views_session,design,VIEWS_CORNERS=,$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/design.tcl)

# constraints of each mode, one corner a session
$(VIEWS_DIR)/frx_%_slow.sdc $(VIEWS_DIR)/work/frx_%_slow.flow.sdc $(VIEWS_DIR)/work/frx_%_slow.slack: $(VIEWS_DIR)/frx_slow.spef \
  $(VIEWS_SCRIPTS)/open.tcl $(VIEWS_SCRIPTS)/sdc.tcl flow/frx_%.sdc flow/frx_func.sdc
	$(call views_session,sdc_$*_slow,VIEWS_CORNERS=slow VIEWS_MODE=$*,$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/sdc.tcl)

$(VIEWS_DIR)/frx_%_fast.sdc $(VIEWS_DIR)/work/frx_%_fast.flow.sdc $(VIEWS_DIR)/work/frx_%_fast.slack: $(VIEWS_DIR)/frx_fast.spef \
  $(VIEWS_SCRIPTS)/open.tcl $(VIEWS_SCRIPTS)/sdc.tcl flow/frx_%.sdc flow/frx_func.sdc
	$(call views_session,sdc_$*_fast,VIEWS_CORNERS=fast VIEWS_MODE=$*,$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/sdc.tcl)

$(VIEWS_DIR)/frx.gds: $(VIEWS_DIR)/work/gds.hash
	cp $(VIEWS_GDS) $@

$(VIEWS_PORTS): $(VIEWS_DIR)/work/netlist.hash $(VIEWS_SCRIPTS)/ports.tcl
	$(call views_session,ports,VIEWS_PORTS_NETLIST=$(VIEWS_PORTS_NETLIST),$(VIEWS_STA) $(VIEWS_SCRIPTS)/ports.tcl)

# checks on the views in a folder
views_check_liberty = $(VIEWS_ENV) VIEWS_DIR=$(1) VIEWS_CORNERS="slow fast" $(VIEWS_STA) $(VIEWS_SCRIPTS)/check_liberty.tcl
views_check_timing = $(VIEWS_ENV) VIEWS_DIR=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_timing.tcl
views_check_func_slow = $(call views_check_timing,$(1),func,slow)
views_check_func_fast = $(call views_check_timing,$(1),func,fast)
views_check_shift_slow = $(call views_check_timing,$(1),shift,slow)
views_check_shift_fast = $(call views_check_timing,$(1),shift,fast)
views_check_lef = $(VIEWS_ENV) VIEWS_DIR=$(1) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_lef.tcl
views_check_gds = $(VIEWS_ENV) VIEWS_DIR=$(1) $(PYTHON_EXE) $(VIEWS_SCRIPTS)/check_gds.py
VIEWS_CHECKS := liberty func_slow func_fast shift_slow shift_fast lef gds

# Hand-off views always come from extracted parasitics. views_build and views_check can also be run on their
# own, for instance on a placed database with VIEWS_PARASITICS=estimate, whose views are not for hand-off.
# The sessions run one at a time, because each takes the whole thread allowance.
.PHONY: views views_build views_check views_fault
.NOTPARALLEL: views_build views_fault
views:
	$(MAKE) --no-print-directory views_build VIEWS_PARASITICS=extract
	$(MAKE) --no-print-directory views_check VIEWS_PARASITICS=extract

views_build: $(VIEWS_FILES)

# every check runs, and the target fails if any of them fails or cannot run
views_check: $(VIEWS_PORTS)
	@mkdir -p $(VIEWS_DIR)/check
	@failed=""; \
	$(foreach check,$(VIEWS_CHECKS), \
	  $(call views_check_$(check),$(VIEWS_DIR)) > $(VIEWS_DIR)/check/$(check).log 2>&1 || failed="$$failed $(check)"; \
	  grep -E '^(pass|FAIL|note|check_|error|Error)' $(VIEWS_DIR)/check/$(check).log;) \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; exit 1; fi; \
	echo "view checks: all passed"

# A fault is caught when its check exits with an error and prints the expected text. The good views must
# pass first, so that each fault is the only cause.
VIEWS_FAULTS := $(VIEWS_DIR)/faults
views_expect = if $(3) > $(VIEWS_FAULTS)/$(1).log 2>&1; then \
	  echo "missed $(1): the check passed"; missed=$$((missed + 1)); \
	elif grep -q -E -- '$(2)' $(VIEWS_FAULTS)/$(1).log; then \
	  echo "caught $(1): $$(grep -m1 -E -- '$(2)' $(VIEWS_FAULTS)/$(1).log | cut -c1-160)"; \
	else \
	  echo "missed $(1): no '$(2)'"; tail -3 $(VIEWS_FAULTS)/$(1).log; missed=$$((missed + 1)); \
	fi;

# The views of a database that lost the port eg_valid are built like the good ones, at both corners.
VIEWS_REMOVED := $(VIEWS_FAULTS)/port_removed
views_fault: views_build $(VIEWS_PORTS)
	@rm -rf $(VIEWS_FAULTS)
	@mkdir -p $(VIEWS_FAULTS)
	$(MAKE) --no-print-directory views_check
	sh $(VIEWS_SCRIPTS)/fault_inputs.sh $(VIEWS_DIR) $(VIEWS_FAULTS)
	$(VIEWS_ENV) VIEWS_FAULT_DB=$(VIEWS_REMOVED).odb VIEWS_FAULT_PORT=eg_valid \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/fault_database.tcl > $(VIEWS_FAULTS)/database.log 2>&1 \
	  || { tail -20 $(VIEWS_FAULTS)/database.log; exit 1; }
	$(MAKE) --no-print-directory VIEWS_DB=$(VIEWS_REMOVED).odb VIEWS_DIR=$(VIEWS_REMOVED) VIEWS_PORTS=$(VIEWS_PORTS) \
	  $(addprefix $(VIEWS_REMOVED)/,frx.lef frx.v frx_slow.lib frx_fast.lib frx_func_slow.sdc)
	@missed=0; F=$(VIEWS_FAULTS); \
	$(call views_expect,liberty_port_removed,^FAIL slow_ports .*eg_valid missing,$(call views_check_liberty,$(VIEWS_REMOVED))) \
	$(call views_expect,netlist_port_removed,^FAIL netlist_ports .*eg_valid missing,$(call views_check_func_slow,$(VIEWS_REMOVED))) \
	$(call views_expect,lef_port_removed,^FAIL ports .*eg_valid missing,$(call views_check_lef,$(VIEWS_REMOVED))) \
	$(call views_expect,liberty_truncated,frx_slow.lib.*(syntax|error|line),$(call views_check_liberty,$$F/truncated_liberty)) \
	$(call views_expect,liberty_driven,^FAIL slow_no_driver ,$(call views_check_liberty,$$F/driven_liberty)) \
	$(call views_expect,liberty_mixed_corners,^FAIL fast_below_slow ,$(call views_check_liberty,$$F/mixed_corners)) \
	$(call views_expect,liberty_latest_at_fast,^FAIL fast_earliest .*eg_valid,$(call views_check_liberty,$$F/latest_at_fast)) \
	$(call views_expect,spef_missing_net,^FAIL slow_parasitics .*nets missing,$(call views_check_func_slow,$$F/missing_net)) \
	$(call views_expect,sdc_unresolved,^FAIL func_slow_standalone ,$(call views_check_func_slow,$$F/unresolved_sdc)) \
	$(call views_expect,sdc_reference_pin,^FAIL func_fast_standalone .* [1-9][0-9]* lines naming,$(call views_check_func_fast,$$F/reference_pin)) \
	$(call views_expect,sdc_output_budget,^FAIL func_slow_budgets .*eg_valid,$(call views_check_func_slow,$$F/output_budget)) \
	$(call views_expect,sdc_output_slack,^FAIL func_slow_setup .*eg_valid,$(call views_check_func_slow,$$F/output_budget)) \
	$(call views_expect,sdc_input_budget,^FAIL func_fast_budgets .*pl3_sos,$(call views_check_func_fast,$$F/input_budget)) \
	$(call views_expect,sdc_input_slack,^FAIL func_fast_hold .*pl3_sos,$(call views_check_func_fast,$$F/input_budget)) \
	$(call views_expect,sdc_fast_as_slow,^FAIL func_slow_budgets ,$(call views_check_func_slow,$$F/fast_as_slow)) \
	$(call views_expect,sdc_slow_as_fast,^FAIL shift_fast_budgets ,$(call views_check_shift_fast,$$F/slow_as_fast)) \
	$(call views_expect,sdc_no_reason,^FAIL shift_slow_kept .*no reason above set_case_analysis,$(call views_check_shift_slow,$$F/no_reason)) \
	$(call views_expect,lef_abstract,^FAIL reserved_m7 ,$(call views_check_lef,$$F/abstract_lef)) \
	$(call views_expect,lef_missing,frx.lef does not exist,$(call views_check_lef,$$F/missing_lef)) \
	$(call views_expect,gds_truncated,frx.gds cannot be read,$(call views_check_gds,$$F/truncated_gds)) \
	if [ $$missed -gt 0 ]; then echo "view faults: $$missed missed"; exit 1; fi; \
	echo "view faults: all caught"

# The views that the top reads are committed under views/, and the whole sign-off compares them with the ones
# that make signoff builds again (signoff/frx.toml, rebuilt). The GDS, netlist and SPEF stay in the build,
# since the repository keeps no layout, netlist or parasitics.
VIEWS_COMMITTED := frx.lef frx_slow.lib frx_fast.lib frx_func_slow.sdc frx_func_fast.sdc frx_shift_slow.sdc frx_shift_fast.sdc

.PHONY: views_commit views_signoff
# A view that is no longer built is taken out of views/, because sign-off compares every committed one.
views_commit: views
	@mkdir -p views
	rm -f $(filter-out $(addprefix views/,$(VIEWS_COMMITTED)),$(wildcard views/frx*))
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) views/
	@echo "views/ holds the views of $(VIEWS_DB)"

signoff: views_signoff
views_signoff: $(FLOW_DIR)/final.gds
	$(MAKE) --no-print-directory views
