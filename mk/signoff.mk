# the whole sign-off: every stage to GDS, the project's own checks, then the sign-off command on all of it

SIGNOFF_OUT := build/signoff/full
# --record renews runs/signoff.csv from the run, after a change that moves the figures
SIGNOFF_ARGS ?=

.PHONY: signoff own_checks ir_budget ir_budget_fault
own_checks: clock_report scan_shift layout_checks reset_x top_check stage_digests

# the layout checks read the clock reports
layout_checks: | clock_report

# The block's own drop is judged against its 1% budget from the sign-off's ir figures, so it runs after it.
# The own checks run beside the sign-off, on two threads against its eight, and their log is shown after it.
signoff: $(FLOW_DIR)/final.gds
	@mkdir -p $(dir $(SIGNOFF_OUT))
	{ $(MAKE) --no-print-directory -k own_checks > $(SIGNOFF_OUT).own.log 2>&1; echo $$? > $(SIGNOFF_OUT).own.rc; } & \
	signoff run signoff/frx.toml -D flow=$(FLOW_DIR) -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT); verdict=$$?; \
	wait; cat $(SIGNOFF_OUT).own.log; own=$$(cat $(SIGNOFF_OUT).own.rc); \
	$(MAKE) --no-print-directory ir_budget; budget=$$?; \
	echo "own checks exit $$own, sign-off exit $$verdict, block drop budget exit $$budget"; \
	test $$own -eq 0 -a $$verdict -eq 0 -a $$budget -eq 0

ir_budget:
	python3 scripts/layout_checks/ir_budget.py $(SIGNOFF_OUT)/report.json $(FLOW_DIR)/final.odb

# a report whose VSS drop is raised over the budget, and one from another database
IR_FAULTS := build/layout_checks/ir_faults
ir_budget_fault:
	@mkdir -p $(IR_FAULTS)
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	  items = r["checks"]["ir"]["items"]; \
	  [i.update(text="1.2000 % (at most 3)") for i in items if i["name"] == "drop/VSS"]; \
	  json.dump(r, open(sys.argv[2], "w"))' $(SIGNOFF_OUT)/report.json $(IR_FAULTS)/raised.json
	@missed=0; \
	if python3 scripts/layout_checks/ir_budget.py $(IR_FAULTS)/raised.json $(FLOW_DIR)/final.odb > $(IR_FAULTS)/raised.log; \
	  then echo "missed raised: the check passed"; missed=1; else grep -m1 "^FAIL drop_VSS" $(IR_FAULTS)/raised.log || missed=1; fi; \
	if python3 scripts/layout_checks/ir_budget.py $(SIGNOFF_OUT)/report.json $(FLOW_DIR)/13_eco.hash > $(IR_FAULTS)/other.log; \
	  then echo "missed other database: the check passed"; missed=1; else grep -m1 "^FAIL current" $(IR_FAULTS)/other.log || missed=1; fi; \
	test $$missed -eq 0 && echo "ir budget faults: all caught"
