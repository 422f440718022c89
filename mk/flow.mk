FLOW_DIR := build/flow
FLOW_THREADS := 8

# The platform sets its own list of barred cells, so the project's list goes on the command line. DFFHQx4 is
# barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
FLOW_ORFS_RESULTS := $(FLOW_DIR)/orfs/results/asap7/frx/base
FLOW_TIMED = env time -f '$@ %e s %M kB' -a -o $(FLOW_DIR)/times.txt
FLOW_OPENROAD = openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

.PHONY: synth floorplan place FORCE

# Each stage keeps a hash of its input files and settings, rewritten only when it changes, so a stage reruns
# when the content of its scripts or of an earlier stage changes, never for a touched file. Files are named
# from the checkout's root, so that checkouts at other paths share a build.
define update_hash
@mkdir -p $(@D)
@{ sha256sum $(1) | sed 's|  $(CURDIR)/|  |'; echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(FLOW_DIR)/1_synth.hash: FORCE
	$(call update_hash,flow/config.mk flow/scripts/synth.tcl \
	  $$($(FLOW_ORFS) print-VERILOG_FILES | sed 's/^VERILOG_FILES://'),$(FLOW_DONT_USE))

# Yosys marks cells and wires with their source lines under the path from the flow's folder to the checkout.
# Those marks are taken out, so that the netlist is the same from any checkout.
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.hash
	$(FLOW_ORFS) clean_synth
	$(FLOW_TIMED) $(FLOW_ORFS) synth
	$(FLOW_ORFS) vars
	sed 's|$$::env(FLOW_HOME)|$(FLOW_HOME)|g' $(FLOW_DIR)/orfs/objects/asap7/frx/base/vars.tcl > $(FLOW_DIR)/vars.tcl
	sed -E 's/\(\* src = "[^"]*" \*\) *//g' $(FLOW_ORFS_RESULTS)/1_2_yosys.v > $@.partial
	mv $@.partial $@

synth: $(FLOW_DIR)/1_synth.v

# own stages: name, script, earlier stage, and any script that the stage sources besides open.tcl
define flow_stage
$(FLOW_DIR)/$(1).hash: $(FLOW_DIR)/$(3).hash FORCE
	$$(call update_hash,$(FLOW_DIR)/$(3).hash flow/scripts/$(2).tcl flow/scripts/open.tcl flow/frx_func.sdc $(4))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).hash | $(FLOW_DIR)/$(3).$(if $(filter 1_synth,$(3)),v,odb)
	FLOW_DIR=$(FLOW_DIR) FLOW_VARS=$(FLOW_DIR)/vars.tcl \
	  STAGE_INPUT=$(FLOW_DIR)/$(3).$(if $(filter 1_synth,$(3)),v,odb) STAGE_OUTPUT=$$@ \
	  $$(FLOW_TIMED) $$(FLOW_OPENROAD) flow/scripts/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }

.PHONY: $(2)
$(2): $(FLOW_DIR)/$(1).odb
endef

$(eval $(call flow_stage,2_floorplan,floorplan,1_synth))
$(eval $(call flow_stage,3_macros,macros,2_floorplan))
$(eval $(call flow_stage,4_pins,pins,3_macros))
$(eval $(call flow_stage,5_taps,taps,4_pins))
$(eval $(call flow_stage,6_pdn,pdn,5_taps,flow/scripts/strap_ends.tcl))
$(eval $(call flow_stage,7_scan,scan,6_pdn))
$(eval $(call flow_stage,8_place,global_place,7_scan))
$(eval $(call flow_stage,9_repair,repair,8_place))

floorplan: $(FLOW_DIR)/7_scan.odb
place: $(FLOW_DIR)/9_repair.odb

# congestion map, paths and a picture of the placed design
.PHONY: place_report check_floorplan
place_report: $(FLOW_DIR)/9_repair.odb
	FLOW_DIR=$(FLOW_DIR) FLOW_VARS=$(FLOW_DIR)/vars.tcl STAGE_INPUT=$< \
	  $(FLOW_OPENROAD) flow/scripts/place_report.tcl > $(FLOW_DIR)/place_report.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/place_report.log; exit 1; }
	klayout -zz -r flow/scripts/place_image.py -rd boxes=$(FLOW_DIR)/place.boxes -rd image=$(FLOW_DIR)/place.png

FLOORPLAN_MISSES ?= scripts/check_floorplan_misses.txt

check_floorplan: $(FLOW_DIR)/9_repair.odb
	PLACED=$< SCAN_REPORT=$(FLOW_DIR)/7_scan.rpt FLOW_VARS=$(FLOW_DIR)/vars.tcl FLOORPLAN_MISSES=$(FLOORPLAN_MISSES) \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# with no listed misses the starting utilization of the current netlist must fail the check
.PHONY: check_floorplan_fault
check_floorplan_fault: $(FLOW_DIR)/9_repair.odb
	@if $(MAKE) --no-print-directory check_floorplan FLOORPLAN_MISSES=/dev/null > $(FLOW_DIR)/check_floorplan_fault.log 2>&1; \
	  then echo "missed: the check passed with no listed misses"; exit 1; fi
	@grep -m1 '^FAIL  start_utilization' $(FLOW_DIR)/check_floorplan_fault.log || { echo "missed: no FAIL line"; exit 1; }
	@echo "check_floorplan fault: caught"

# after placement: scan chains, clock trees, routing
$(eval $(call flow_stage,10_cts,cts,9_repair,flow/scripts/clock_balance.tcl))
$(eval $(call flow_stage,11_stitch,scan_stitch,10_cts,flow/scripts/clock_balance.tcl))
$(eval $(call flow_stage,12_route,route,11_stitch))
$(eval $(call flow_stage,13_eco,eco,12_route,flow/scripts/eco_clock.tcl flow/scripts/clock_balance.tcl \
  flow/scripts/eco_route.tcl flow/scripts/eco_reroute.tcl))
$(eval $(call flow_stage,14_names,names,13_eco))

route: $(FLOW_DIR)/final.gds

# skew and insertion of both trees, one corner a session: on the stitched database with placement parasitics,
# where the trees are built, and on the final database with its own extraction, which the layout checks judge
.PHONY: clock_report clock_report_stitch
clock_report_stitch: $(FLOW_DIR)/11_stitch.odb
	for corner in slow fast; do \
	  FLOW_VARS=$(FLOW_DIR)/vars.tcl CLOCK_DB=$< CLOCK_CORNER=$$corner REPORT=$(FLOW_DIR)/clock_stitch_$$corner.rpt \
	    openroad -exit -no_init -no_splash scripts/clock_report.tcl > $(FLOW_DIR)/clock_stitch_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/clock_stitch_$$corner.log; exit 1; }; \
	done

$(FLOW_DIR)/final.spef: $(FLOW_DIR)/14_names.odb
	FLOW_VARS=$(FLOW_DIR)/vars.tcl EXTRACT_DB=$< EXTRACT_SPEF=$@.partial \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) scripts/extract.tcl > $(FLOW_DIR)/final_spef.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/final_spef.log; exit 1; }
	mv $@.partial $@

clock_report: $(FLOW_DIR)/14_names.odb $(FLOW_DIR)/final.spef clock_report_stitch
	for corner in slow fast; do \
	  FLOW_VARS=$(FLOW_DIR)/vars.tcl CLOCK_DB=$< SPEF=$(FLOW_DIR)/final.spef CLOCK_CORNER=$$corner \
	    REPORT=$(FLOW_DIR)/clock_$$corner.rpt \
	    openroad -exit -no_init -no_splash scripts/clock_report.tcl > $(FLOW_DIR)/clock_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/clock_$$corner.log; exit 1; }; \
	done

# KLayout finds the LEF files relative to the DEF's folder, so the technology file is written for that folder;
# with wrong paths the GDS loses its vias with only a warning.
FLOW_PRINT = $$($(FLOW_ORFS) print-$(1) | sed 's/^$(1)://')
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/14_names.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/frx.lyt --reference-dir $(FLOW_DIR) \
	  --lef-files $(call FLOW_PRINT,TECH_LEF) $(call FLOW_PRINT,SC_LEF) $(call FLOW_PRINT,ADDITIONAL_LEFS)
	GDS_ALLOW_EMPTY='fakeregfile.*' $(FLOW_TIMED) klayout -zz -rd design_name=frx -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(call FLOW_PRINT,GDS_FILES)" -rd seal_file="" -rd layer_map="" -rd out_file=$(FLOW_DIR)/final.partial.gds \
	  -rd tech_file=$(FLOW_DIR)/frx.lyt -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	! grep -i "warn\|error" $(FLOW_DIR)/gds.log | grep -v "Matches GDS_ALLOW_EMPTY" | grep -iE "\bvias?\b|\blef\b|not found|unable"
	mv $(FLOW_DIR)/final.partial.gds $@

# picture of the routed layout, metals M2 to M7
.PHONY: layout_image
layout_image: $(FLOW_DIR)/final.png
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.gds
	klayout -zz -r flow/scripts/layout_image.py -rd gds=$< \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd image=$@
