# hold buffers of a stage's database, by the class of the worst hold path through each

HOLD_STAGE ?= 11_stitch
HOLD_DB ?= $(FLOW_DIR)/$(HOLD_STAGE).odb
HOLD_DIR := build/hold_report
HOLD_LIST = $(HOLD_DIR)/$(notdir $(basename $(HOLD_DB))).tsv
HOLD_FAULTS := $(HOLD_DIR)/faults
HOLD_OPENROAD = FLOW_VARS=$(FLOW_DIR)/vars.tcl openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
  scripts/hold_report.tcl

.PHONY: hold_report hold_report_fault
hold_report:
	@mkdir -p $(HOLD_DIR)
	HOLD_DB=$(HOLD_DB) HOLD_LIST=$(HOLD_LIST) $(HOLD_OPENROAD) > $(HOLD_LIST:.tsv=.log) 2>&1 \
	  || { tail -20 $(HOLD_LIST:.tsv=.log); exit 1; }
	python3 scripts/hold_report.py $(HOLD_LIST) $(HOLD_LIST:.tsv=.txt)

# Each case damages a copy of the listing that make hold_report wrote, or takes an input away. The
# unchanged copy must pass first, so that each damage is the only cause.
hold_classify = python3 scripts/hold_report.py $$F/$(1).tsv $$F/$(1).txt > $$F/$(1).log 2>&1
hold_expect = if $(3); then \
	  echo "missed $(1): the report was written"; missed=$$((missed + 1)); \
	elif grep -q -E -- '$(2)' $$F/$(1).log; then \
	  echo "caught $(1): $$(grep -m1 -E -- '$(2)' $$F/$(1).log | cut -c1-160)"; \
	else \
	  echo "missed $(1): no '$(2)'"; tail -3 $$F/$(1).log; missed=$$((missed + 1)); \
	fi;
hold_copy = $(1) $(HOLD_LIST) > $$F/$(2).tsv;

# damages, as filters from the listing to the copy
hold_cut_line = awk 'NR == 100 { print substr($$0, 1, 30); next } { print }'
hold_unknown_kind = awk -F'\t' -v OFS='\t' 'NR == 100 { $$6 = "pin" } { print }'
hold_bad_slack = awk -F'\t' -v OFS='\t' 'NR == 100 { $$7 = "n/a" } { print }'

hold_report_fault:
	@test -f $(HOLD_LIST) || { echo "hold_report_fault: no listing $(HOLD_LIST), run make hold_report first"; exit 1; }
	@rm -rf $(HOLD_FAULTS)
	@mkdir -p $(HOLD_FAULTS)
	@set -e; F=$(HOLD_FAULTS); \
	$(call hold_copy,cat,unchanged) \
	$(call hold_copy,$(hold_cut_line),cut_line) \
	$(call hold_copy,$(hold_unknown_kind),unknown_kind) \
	$(call hold_copy,$(hold_bad_slack),bad_slack) \
	$(call hold_copy,sed '100d',lost_row)
	@missed=0; F=$(HOLD_FAULTS); \
	if $(call hold_classify,unchanged); then echo "passed unchanged"; else \
	  echo "failed unchanged: the listing as it is stops the report"; tail -3 $$F/unchanged.log; missed=$$((missed + 1)); fi; \
	$(call hold_expect,no_database,does not exist,HOLD_DB=$$F/missing.odb HOLD_LIST=$$F/no_database.tsv \
	  $(HOLD_OPENROAD) > $$F/no_database.log 2>&1) \
	$(call hold_expect,no_list,missing.tsv does not exist,python3 scripts/hold_report.py $$F/missing.tsv \
	  $$F/no_list.txt > $$F/no_list.log 2>&1) \
	$(call hold_expect,cut_line,line 100 unparsed,$(call hold_classify,cut_line)) \
	$(call hold_expect,unknown_kind,line 100 unparsed: kinds,$(call hold_classify,unknown_kind)) \
	$(call hold_expect,bad_slack,line 100 unparsed: .n/a. is not a number,$(call hold_classify,bad_slack)) \
	$(call hold_expect,lost_row,its first line says,$(call hold_classify,lost_row)) \
	if [ $$missed -gt 0 ]; then echo "hold report faults: $$missed missed"; exit 1; fi; \
	echo "hold report faults: all caught"
