# the project's own layout checks, on the flow's databases and reports

LAYOUT_DIR := build/layout_checks
LAYOUT_FAULTS := $(LAYOUT_DIR)/faults
LAYOUT_OPENROAD := openroad -exit -no_init -no_splash -threads 1
LAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

LAYOUT_FLOORPLAN_DB ?= $(FLOW_DIR)/2_floorplan.odb
LAYOUT_FLOORPLAN_SCRIPT ?= flow/scripts/floorplan.tcl
LAYOUT_CLOCK_SLOW ?= $(FLOW_DIR)/clock_slow.rpt
LAYOUT_CLOCK_FAST ?= $(FLOW_DIR)/clock_fast.rpt
LAYOUT_FINAL_DB ?= $(FLOW_DIR)/final.odb
LAYOUT_FINAL_GDS ?= $(FLOW_DIR)/final.gds
LAYOUT_ROUTE_REPORT ?= $(FLOW_DIR)/12_route.grt.rpt
LAYOUT_CONGESTION_REPORT ?= $(FLOW_DIR)/12_route.congestion.rpt
LAYOUT_ROUTE_INPUT ?= $(FLOW_DIR)/11_stitch.odb

# each check with its inputs as arguments
layout_utilization = FLOORPLAN_DB=$(1) FLOORPLAN_SCRIPT=$(2) $(LAYOUT_OPENROAD) scripts/layout_checks/utilization.tcl
layout_clock_tree = CLOCK_SLOW=$(1) CLOCK_FAST=$(2) tclsh scripts/layout_checks/clock_tree.tcl
layout_vt_mix = FINAL_DB=$(1) $(LAYOUT_OPENROAD) scripts/layout_checks/vt_mix.tcl
layout_reserved_m7 = FINAL_GDS=$(1) LAYER_TECH=$(LAYOUT_TECH) $(PYTHON_EXE) scripts/layout_checks/reserved_m7.py
layout_overflow = ROUTE_REPORT=$(1) CONGESTION_REPORT=$(2) ROUTE_INPUT=$(3) tclsh scripts/layout_checks/overflow.tcl

LAYOUT_CHECKS := utilization clock_tree vt_mix reserved_m7 overflow
layout_run_utilization = $(call layout_utilization,$(LAYOUT_FLOORPLAN_DB),$(LAYOUT_FLOORPLAN_SCRIPT))
layout_run_clock_tree = $(call layout_clock_tree,$(LAYOUT_CLOCK_SLOW),$(LAYOUT_CLOCK_FAST))
layout_run_vt_mix = $(call layout_vt_mix,$(LAYOUT_FINAL_DB))
layout_run_reserved_m7 = $(call layout_reserved_m7,$(LAYOUT_FINAL_GDS))
layout_run_overflow = $(call layout_overflow,$(LAYOUT_ROUTE_REPORT),$(LAYOUT_CONGESTION_REPORT),$(LAYOUT_ROUTE_INPUT))

# every check runs, and the target fails if any of them fails or cannot run
.PHONY: layout_checks
layout_checks:
	@mkdir -p $(LAYOUT_DIR)
	@failed=""; \
	$(foreach check,$(LAYOUT_CHECKS), \
	  $(layout_run_$(check)) > $(LAYOUT_DIR)/$(check).log 2>&1 || failed="$$failed $(check)"; \
	  cat $(LAYOUT_DIR)/$(check).log;) \
	if [ -n "$$failed" ]; then echo "layout checks failed:$$failed"; exit 1; fi; \
	echo "layout checks: all passed"

# A planted fault is caught when its check exits with an error and prints the expected text. The unchanged
# inputs must pass, so that each fault is the only cause.
layout_expect = if $(3) > $(LAYOUT_FAULTS)/$(1).log 2>&1; then \
	  echo "missed $(1): the check passed"; missed=$$((missed + 1)); \
	elif grep -q -E -- '$(2)' $(LAYOUT_FAULTS)/$(1).log; then \
	  echo "caught $(1): $$(grep -m1 -E -- '$(2)' $(LAYOUT_FAULTS)/$(1).log | cut -c1-160)"; \
	else \
	  echo "missed $(1): no '$(2)'"; tail -3 $(LAYOUT_FAULTS)/$(1).log; missed=$$((missed + 1)); \
	fi;
layout_expect_pass = if $(2) > $(LAYOUT_FAULTS)/$(1).log 2>&1; then echo "passed $(1)"; else \
	  echo "failed $(1): unchanged input"; tail -3 $(LAYOUT_FAULTS)/$(1).log; missed=$$((missed + 1)); fi;

.PHONY: layout_checks_faults
layout_checks_faults:
	@rm -rf $(LAYOUT_FAULTS)
	@mkdir -p $(LAYOUT_FAULTS)
	$(PYTHON_EXE) scripts/layout_checks/fault_inputs.py $(LAYOUT_FAULTS)
	FAULTS=$(LAYOUT_FAULTS) FLOORPLAN_DB=$(LAYOUT_FLOORPLAN_DB) FLOORPLAN_SCRIPT=$(LAYOUT_FLOORPLAN_SCRIPT) \
	  $(LAYOUT_OPENROAD) scripts/layout_checks/fault_databases.tcl > $(LAYOUT_FAULTS)/databases.log 2>&1 \
	  || { tail -20 $(LAYOUT_FAULTS)/databases.log; exit 1; }
	@missed=0; F=$(LAYOUT_FAULTS); \
	$(call layout_expect_pass,utilization_unchanged,$(call layout_utilization,$(LAYOUT_FLOORPLAN_DB),$(LAYOUT_FLOORPLAN_SCRIPT))) \
	$(call layout_expect,utilization_die_wider,^FAIL outline ,$(call layout_utilization,$$F/outline.odb,$(LAYOUT_FLOORPLAN_SCRIPT))) \
	$(call layout_expect,utilization_script_wider,^FAIL outline ,$(call layout_utilization,$(LAYOUT_FLOORPLAN_DB),$$F/floorplan_wider.tcl)) \
	$(call layout_expect,utilization_taller,^FAIL aspect ,$(call layout_utilization,$$F/taller.odb,$$F/floorplan_taller.tcl)) \
	$(call layout_expect,utilization_short,^FAIL utilization +45.04,$(call layout_utilization,$$F/taller.odb,$$F/floorplan_taller.tcl)) \
	$(call layout_expect,utilization_no_width,fixed outline cannot be read,$(call layout_utilization,$(LAYOUT_FLOORPLAN_DB),$$F/floorplan_no_width.tcl)) \
	$(call layout_expect,utilization_missing,does not exist,$(call layout_utilization,$$F/missing.odb,$(LAYOUT_FLOORPLAN_SCRIPT))) \
	$(call layout_expect_pass,clock_unchanged,$(call layout_clock_tree,$$F/clock_slow.rpt,$$F/clock_fast.rpt)) \
	$(call layout_expect,clock_memory_late,^FAIL slow_memory .*plane\[4\].* by 30.0 and 30.0 ps,$(call layout_clock_tree,$$F/clock_slow_late_memory.rpt,$$F/clock_fast.rpt)) \
	$(call layout_expect,clock_memory_early,^FAIL slow_memory .*plane\[4\].* by 80.0 and 80.0 ps,$(call layout_clock_tree,$$F/clock_slow_early_memory.rpt,$$F/clock_fast.rpt)) \
	$(call layout_expect,clock_memory_behind,^FAIL fast_memory .*plane\[4\],$(call layout_clock_tree,$$F/clock_slow.rpt,$$F/clock_fast_memory_behind.rpt)) \
	$(call layout_expect,clock_axi_late,^FAIL fast_axi_pad .*\+12.0 ps,$(call layout_clock_tree,$$F/clock_slow.rpt,$$F/clock_fast_axi_late.rpt)) \
	$(call layout_expect,clock_axi_early,^FAIL slow_axi_pad .*-12.0 ps,$(call layout_clock_tree,$$F/clock_slow_axi_early.rpt,$$F/clock_fast.rpt)) \
	$(call layout_expect,clock_no_rclk,gives only wclk of,$(call layout_clock_tree,$$F/clock_slow_no_rclk.rpt,$$F/clock_fast.rpt)) \
	$(call layout_expect,clock_unparsed,unparsed line .*core_clk skew n/a,$(call layout_clock_tree,$$F/clock_slow_unparsed.rpt,$$F/clock_fast.rpt)) \
	$(call layout_expect,clock_corner_swapped,^FAIL fast_report +corner slow,$(call layout_clock_tree,$$F/clock_slow.rpt,$$F/clock_slow.rpt)) \
	$(call layout_expect,clock_two_databases,^FAIL database ,$(call layout_clock_tree,$$F/clock_slow.rpt,$$F/clock_fast_other_database.rpt)) \
	$(call layout_expect,clock_stale,^FAIL slow_report ,$(call layout_clock_tree,$$F/clock_slow_stale.rpt,$$F/clock_fast.rpt)) \
	$(call layout_expect,clock_missing,does not exist,$(call layout_clock_tree,$$F/clock_slow.rpt,$$F/missing.rpt)) \
	$(call layout_expect_pass,vt_unchanged,$(call layout_vt_mix,$(LAYOUT_FLOORPLAN_DB))) \
	$(call layout_expect,vt_slvt,^FAIL slvt_share +35.00[0-9]%,$(call layout_vt_mix,$$F/slvt.odb)) \
	$(call layout_expect,vt_missing,does not exist,$(call layout_vt_mix,$$F/missing.odb)) \
	$(call layout_expect_pass,m7_unchanged,$(call layout_reserved_m7,$$F/good.gds)) \
	$(call layout_expect,m7_on_track,^FAIL M7 .* 1 on a reserved track,$(call layout_reserved_m7,$$F/m7_on_track.gds)) \
	$(call layout_expect,m7_pin_on_track,^FAIL M7 .* 1 on a reserved track,$(call layout_reserved_m7,$$F/m7_pin_on_track.gds)) \
	$(call layout_expect,m7_near_track,^FAIL M7 .* 0 on a reserved track. 1 within,$(call layout_reserved_m7,$$F/m7_near_track.gds)) \
	$(call layout_expect,m7_strap_instance,^FAIL M7 .* 1 on a reserved track,$(call layout_reserved_m7,$$F/strap_on_track.gds)) \
	$(call layout_expect,m7_v6_on_track,^FAIL V6 .* 1 on a reserved track,$(call layout_reserved_m7,$$F/v6_on_track.gds)) \
	$(call layout_expect,m7_v7_on_track,^FAIL V7 .* 1 on a reserved track,$(call layout_reserved_m7,$$F/v7_on_track.gds)) \
	$(call layout_expect,m7_no_die,has no die area,$(call layout_reserved_m7,$$F/no_die.gds)) \
	$(call layout_expect,m7_no_metal,has no M7 shapes,$(call layout_reserved_m7,$$F/no_m7.gds)) \
	$(call layout_expect,m7_missing,does not exist,$(call layout_reserved_m7,$$F/missing.gds)) \
	$(call layout_expect_pass,route_unchanged,$(call layout_overflow,$$F/route.grt.rpt,$$F/missing.rpt,$$F/route_input.odb)) \
	$(call layout_expect,route_overflow,^FAIL overflow_M4 .*total overflow 3,$(call layout_overflow,$$F/route_overflow.grt.rpt,$$F/missing.rpt,$$F/route_input.odb)) \
	$(call layout_expect,route_no_m7,has no row for M7,$(call layout_overflow,$$F/route_no_m7.grt.rpt,$$F/missing.rpt,$$F/route_input.odb)) \
	$(call layout_expect,route_no_total,ends without its Total row,$(call layout_overflow,$$F/route_cut.grt.rpt,$$F/missing.rpt,$$F/route_input.odb)) \
	$(call layout_expect,route_no_table,holds no complete final congestion report,$(call layout_overflow,$$F/route_no_table.grt.rpt,$$F/missing.rpt,$$F/route_input.odb)) \
	$(call layout_expect,route_garbled,unparsed line .*M5 n/a,$(call layout_overflow,$$F/route_garbled.grt.rpt,$$F/missing.rpt,$$F/route_input.odb)) \
	$(call layout_expect,route_warning,^FAIL router_message ,$(call layout_overflow,$$F/route_warning.grt.rpt,$$F/missing.rpt,$$F/route_input.odb)) \
	$(call layout_expect,route_congestion,^FAIL congestion +1 congested regions,$(call layout_overflow,$$F/route.grt.rpt,$$F/route.congestion.rpt,$$F/route_input.odb)) \
	$(call layout_expect,route_stale,^FAIL current ,$(call layout_overflow,$$F/route.grt.rpt,$$F/missing.rpt,$$F/route_newer.odb)) \
	$(call layout_expect,route_missing,does not exist,$(call layout_overflow,$$F/missing.rpt,$$F/missing.rpt,$$F/route_input.odb)) \
	if [ $$missed -gt 0 ]; then echo "layout check faults: $$missed missed"; exit 1; fi; \
	echo "layout check faults: all caught"

# the starting utilization alone, for CI once the floorplan stage has run
.PHONY: layout_utilization
layout_utilization:
	$(layout_run_utilization)
