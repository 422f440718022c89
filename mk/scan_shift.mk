# scan shift through every chain of the final database, and the same check on injected faults

SCAN_DB ?= $(FLOW_DIR)/final.odb
SCAN_CHAINS ?= $(FLOW_DIR)/11_stitch.chains
SCAN_THREADS ?= 4
SCAN_DIR = build/scan_shift/$(subst /,_,$(patsubst build/%,%,$(basename $(SCAN_DB))))

.PHONY: scan_shift scan_shift_fault

scan_shift:
	SCAN_THREADS=$(SCAN_THREADS) bash scripts/scan_shift/run.sh $(SCAN_DB) $(SCAN_CHAINS) $(SCAN_DIR)

scan_shift_fault:
	SCAN_THREADS=$(SCAN_THREADS) bash scripts/scan_shift/faults.sh $(SCAN_DB) $(SCAN_CHAINS) $(SCAN_DIR)_fault
