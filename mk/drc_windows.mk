# DRC on every window of the die, by the seeds of the recorded list whose draws cover it

DRC_WINDOWS_FLOW ?= $(FLOW_DIR)
DRC_WINDOWS_DIR ?= build/signoff
DRC_WINDOWS_REPORT ?= $(DRC_WINDOWS_DIR)/drc_windows.rpt
DRC_SEED_LIST ?= scripts/drc_seeds.txt
DRC_JOBS ?= 4

drc_windows_parse = $(PYTHON_EXE) scripts/drc_windows.py

# A seed folder whose report names this GDS is kept. Each seed must draw exactly the windows recorded for it,
# or the list no longer covers the die and has to be made again (make drc_seeds). Where the list leaves
# windows undrawn, its seeds still run, and the summary then exits with 3. It exits with 2 when every window
# is drawn but the deck failed at some seed.
.PHONY: drc_windows
drc_windows:
	@gds=$(DRC_WINDOWS_FLOW)/final.gds; \
	test -f $$gds || { echo "drc_windows: $$gds does not exist"; exit 1; }; \
	seeds=$$($(drc_windows_parse) cover $(DRC_SEED_LIST)); status=$$?; \
	[ $$status -eq 0 ] || [ $$status -eq 3 ] || exit 1; \
	echo "drc_windows: seeds $$seeds"; \
	mkdir -p $(DRC_WINDOWS_DIR); \
	hash=$$(sha256sum $$gds | cut -c1-64); drawn=""; failed=0; \
	for seed in $$seeds; do \
	  out=$(DRC_WINDOWS_DIR)/drc_seed$$seed; \
	  if grep -qs "$$hash" $$out/report.json; then \
	    echo "drc_windows: seed $$seed was run on this GDS, kept"; \
	  else \
	    echo "drc_windows: seed $$seed, $$(date -u +%H:%M)"; \
	    signoff run signoff/frx.toml -D flow=$(DRC_WINDOWS_FLOW) --only drc --seed $$seed -j $(DRC_JOBS) \
	      --out $$out > $$out.log 2>&1 || { failed=1; echo "drc_windows: signoff failed at seed $$seed"; }; \
	    grep -E '^(PASS|FAIL|ERROR) +drc|^SIGNOFF' $$out.log; \
	  fi; \
	  $(drc_windows_parse) drawn --jobs $(DRC_JOBS) --recorded $(DRC_SEED_LIST) $$seed $$out $$gds $$out.windows || exit 1; \
	  drawn="$$drawn $$out.windows"; \
	done; \
	$(drc_windows_parse) summary $(DRC_WINDOWS_REPORT) $$drawn; status=$$?; \
	case $$status in \
	  0) ;; \
	  2) echo "drc_windows: the deck failed at some seed, see $(DRC_WINDOWS_REPORT)"; exit 1;; \
	  3) echo "drc_windows: windows remain undrawn, see $(DRC_WINDOWS_REPORT)"; exit 1;; \
	  *) exit 1;; \
	esac; \
	[ $$failed -eq 0 ] || exit 1; \
	echo "drc_windows: every window drawn and passed, see $(DRC_WINDOWS_REPORT)"

# The draw has followed the seed alone, whatever the GDS, and drc_windows holds every run to the list. So the
# list is made from runs that are killed as soon as their window files are written, about three minutes each.
# The reference report gives the number of windows in a draw.
DRC_PROBE_DIR ?= $(DRC_WINDOWS_DIR)/drc_probe
DRC_PROBE_SEEDS ?= $(shell seq 1 150)
DRC_PROBE_PARALLEL ?= 3
DRC_PROBE_REFERENCE ?= $(SIGNOFF_OUT)/report.json

.PHONY: drc_seeds
drc_seeds:
	$(drc_windows_parse) probe --jobs 3 --signoff-jobs 1 --parallel $(DRC_PROBE_PARALLEL) \
	  $(DRC_PROBE_REFERENCE) $(DRC_WINDOWS_FLOW) $(DRC_PROBE_DIR) $(DRC_PROBE_SEEDS)
	$(drc_windows_parse) seeds $(DRC_PROBE_DIR) $(DRC_SEED_LIST)

# Each fault is a copy of a real seed folder, its window files linked, or of the seed list, with one change.
# The unchanged copies must parse, so that each change is the only cause. Where the list leaves windows
# undrawn, its copy gets one more seed, pad, that holds them.
DRC_FAULTS := $(DRC_WINDOWS_DIR)/drc_windows_faults
DRC_FAULT_SEED ?= $(word 2,$(shell grep -m1 '^cover ' $(DRC_SEED_LIST)))
DRC_FAULT_BASE ?= $(DRC_WINDOWS_DIR)/drc_seed$(DRC_FAULT_SEED)

drc_fault_copy = mkdir -p $$F/$(1)/drc; \
	for file in $(DRC_FAULT_BASE)/drc/window*.gds; do ln -s $$(realpath $$file) $$F/$(1)/drc/; done; \
	cp $(DRC_FAULT_BASE)/report.json $$F/$(1)/;
drc_fault_expect = if $(2) > $$F/$(1).log 2>&1; then \
	  echo "missed $(1): the parse passed"; missed=$$((missed + 1)); \
	elif grep -q -E -- '$(3)' $$F/$(1).log; then \
	  echo "caught $(1): $$(grep -m1 -E -- '$(3)' $$F/$(1).log | cut -c1-160)"; \
	else \
	  echo "missed $(1): no '$(3)'"; tail -3 $$F/$(1).log; missed=$$((missed + 1)); \
	fi;
drc_fault_drawn = $(drc_windows_parse) drawn --jobs $(DRC_JOBS) $(1) $$F/$(1) $$gds $$F/$(1).windows
drc_fault_recorded = $(drc_windows_parse) drawn --jobs $(DRC_JOBS) --recorded $$F/$(1).txt $(DRC_FAULT_SEED) \
	$$F/unchanged $$gds $$F/$(1).windows

.PHONY: drc_windows_fault
drc_windows_fault:
	@gds=$(DRC_WINDOWS_FLOW)/final.gds; F=$(DRC_FAULTS); missed=0; \
	test -f $(DRC_FAULT_BASE)/report.json || { echo "drc_windows_fault: no run in $(DRC_FAULT_BASE)"; exit 1; }; \
	rm -rf $$F; mkdir -p $$F; \
	$(call drc_fault_copy,unchanged) \
	if $(call drc_fault_drawn,unchanged) > $$F/unchanged.log 2>&1; then echo "passed unchanged"; else \
	  echo "failed unchanged: the real folder does not parse"; tail -3 $$F/unchanged.log; missed=$$((missed + 1)); fi; \
	left=$$($(drc_windows_parse) cover $(DRC_SEED_LIST) 2>&1 >/dev/null | sed -n 's/.*do not cover windows //p'); \
	if [ -n "$$left" ]; then \
	  sed -E 's/^cover .*/& pad/' $(DRC_SEED_LIST) > $$F/unchanged_list.txt; echo "seed pad : $$left" >> $$F/unchanged_list.txt; \
	else cp $(DRC_SEED_LIST) $$F/unchanged_list.txt; fi; \
	if $(call drc_fault_recorded,unchanged_list) > $$F/unchanged_list.log 2>&1 && \
	  $(drc_windows_parse) cover $$F/unchanged_list.txt >> $$F/unchanged_list.log 2>&1; then \
	  echo "passed unchanged_list"; else \
	  echo "failed unchanged_list: seed $(DRC_FAULT_SEED) or the list does not check"; tail -3 $$F/unchanged_list.log; \
	  missed=$$((missed + 1)); fi; \
	$(call drc_fault_copy,no_report) rm $$F/no_report/report.json; \
	$(call drc_fault_copy,no_note) sed -i 's/the deck ran on/the deck was run on/' $$F/no_note/report.json; \
	$(call drc_fault_copy,other_gds) sed -i "s/$$(sha256sum $$gds | cut -c1-64)/$$(echo other | sha256sum | cut -c1-64)/" \
	  $$F/other_gds/report.json; \
	$(call drc_fault_copy,lost_window) rm $$(ls $$F/lost_window/drc/window*.gds | tail -1); \
	$(call drc_fault_copy,same_window) ln -sf $$(realpath $(DRC_FAULT_BASE)/drc/window0.gds) $$F/same_window/drc/window1.gds; \
	$(call drc_fault_copy,two_windows) rm $$F/two_windows/drc/window0.gds; \
	$(PYTHON_EXE) -c 'import sys, klayout.db as kdb; layout = kdb.Layout(); [layout.read(path) for path in sys.argv[1:3]]; \
	  layout.write(sys.argv[3])' $(DRC_FAULT_BASE)/drc/window0.gds $(DRC_FAULT_BASE)/drc/window1.gds $$F/two_windows/drc/window0.gds; \
	$(call drc_fault_copy,drc_failed) sed -i 's/"status": "pass"/"status": "fail"/' $$F/drc_failed/report.json; \
	sed -E 's/^(seed $(DRC_FAULT_SEED) :.*) [0-9]+$$/\1/' $$F/unchanged_list.txt > $$F/other_draw.txt; \
	sed -E 's/^(cover .*) [0-9]+( pad)?$$/\1\2/' $$F/unchanged_list.txt > $$F/short_cover.txt; \
	$(call drc_fault_expect,no_report,$(call drc_fault_drawn,no_report),report.json does not exist) \
	$(call drc_fault_expect,no_note,$(call drc_fault_drawn,no_note),has no note of the windows) \
	$(call drc_fault_expect,other_gds,$(call drc_fault_drawn,other_gds),was run on another) \
	$(call drc_fault_expect,lost_window,$(call drc_fault_drawn,lost_window),window files, the note says) \
	$(call drc_fault_expect,same_window,$(call drc_fault_drawn,same_window),fall on one window) \
	$(call drc_fault_expect,two_windows,$(call drc_fault_drawn,two_windows),cannot be placed) \
	$(call drc_fault_expect,drc_failed,{ $(call drc_fault_drawn,drc_failed) && \
	  $(drc_windows_parse) summary $$F/drc_failed.rpt $$F/unchanged.windows $$F/drc_failed.windows; },drc failed at seeds) \
	$(call drc_fault_expect,other_draw,$(call drc_fault_recorded,other_draw),drew other windows than recorded) \
	$(call drc_fault_expect,short_cover,$(drc_windows_parse) cover $$F/short_cover.txt,do not cover windows) \
	if [ $$missed -gt 0 ]; then echo "drc windows faults: $$missed missed"; exit 1; fi; \
	echo "drc windows faults: all caught"
