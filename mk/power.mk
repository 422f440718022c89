# breakdown of a sign-off run's power figure by class, unit and kind

POWER_RUN ?= build/signoff/full
POWER_CONFIG ?= signoff/frx.toml
POWER_OUT ?= build/power_report/$(notdir $(POWER_RUN)).txt
POWER_FAULTS := build/power_report/faults

.PHONY: power_report power_report_fault
power_report:
	python3 scripts/power_report.py $(POWER_RUN) $(POWER_CONFIG) $(POWER_OUT)

# Each case reads a folder of links to the run's files, with one of them damaged or taken away. The
# unchanged folder must pass first, so that each damage is the only cause.
power_source = $(abspath $(POWER_RUN))
power_copy = rm -rf $$F/$(1) && mkdir -p $$F/$(1)/power $$F/$(1)/activity $$F/$(1)/parasitics && \
	ln -s $(power_source)/report.json $$F/$(1)/ && \
	ln -s $(power_source)/power/instances.tsv $(power_source)/power/macro*.lib $$F/$(1)/power/ && \
	ln -s $(power_source)/activity/activity.tcl $$F/$(1)/activity/ && \
	ln -s $(power_source)/parasitics/*.spef $$F/$(1)/parasitics/;
power_damage = rm $$F/$(1)/$(2) && $(3) $(power_source)/$(2) > $$F/$(1)/$(2);
power_report_on = python3 scripts/power_report.py $$F/$(1) $(POWER_CONFIG) $$F/$(1).txt > $$F/$(1).log 2>&1
power_expect_pass = if $(power_report_on); then \
	  echo "passed $(1): $$(tail -1 $$F/$(1).log | cut -c1-100)"; \
	else \
	  echo "failed $(1): the run as it is stops the report"; tail -3 $$F/$(1).log; missed=$$((missed + 1)); \
	fi;
power_expect_stop = if $(power_report_on); then \
	  echo "missed $(1): the report was written"; missed=$$((missed + 1)); \
	elif grep -q -E -- '$(2)' $$F/$(1).log; then \
	  echo "caught $(1): $$(grep -m1 -E -- '$(2)' $$F/$(1).log | cut -c1-160)"; \
	else \
	  echo "missed $(1): no '$(2)'"; tail -3 $$F/$(1).log; missed=$$((missed + 1)); \
	fi;

# damages, as filters from the run's file to the copy
power_cut_line = awk 'NR == 1000 { print substr($$0, 1, 40); next } { print }'
power_drop_column = sed '1s/\tleakage_w//'
power_cut_connection = awk '!done && /^\*I / { print substr($$0, 1, 6); done = 1; next } { print }'
power_raise_total = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
  report["figures"]["power_mw"] += 1.0; print(json.dumps(report))'
power_spef = parasitics/$$(cd $(power_source)/parasitics && ls *.spef | head -1)

power_report_fault:
	@rm -rf $(POWER_FAULTS)
	@mkdir -p $(POWER_FAULTS)
	@set -e; F=$(POWER_FAULTS); \
	$(call power_copy,unchanged) \
	$(call power_copy,truncated) $(call power_damage,truncated,power/instances.tsv,$(power_cut_line)) \
	$(call power_copy,no_instances) rm $$F/no_instances/power/instances.tsv; \
	$(call power_copy,no_column) $(call power_damage,no_column,power/instances.tsv,$(power_drop_column)) \
	$(call power_copy,no_activity) rm $$F/no_activity/activity/activity.tcl; \
	$(call power_copy,no_parasitics) rm $$F/no_parasitics/parasitics/*.spef; \
	$(call power_copy,short_connection) $(call power_damage,short_connection,$(power_spef),$(power_cut_connection)) \
	$(call power_copy,raised_total) $(call power_damage,raised_total,report.json,$(power_raise_total))
	@missed=0; F=$(POWER_FAULTS); \
	$(call power_expect_pass,unchanged) \
	$(call power_expect_stop,truncated,instances.tsv line 1000 unparsed) \
	$(call power_expect_stop,no_instances,instances.tsv does not exist) \
	$(call power_expect_stop,no_column,has no column leakage_w) \
	$(call power_expect_stop,no_activity,activity.tcl does not exist) \
	$(call power_expect_stop,no_parasitics,\.spef does not exist) \
	$(call power_expect_stop,short_connection,\.spef line [0-9]+ unparsed: .\*I) \
	$(call power_expect_stop,raised_total,against power_mw) \
	if [ $$missed -gt 0 ]; then echo "power report faults: $$missed missed"; exit 1; fi; \
	echo "power report faults: all caught"
