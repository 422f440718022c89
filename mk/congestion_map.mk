# congestion map of the final global route, drawn from the route stage's guides

CONGESTION_DIR ?= build/congestion_map
CONGESTION_FAULTS := $(CONGESTION_DIR)/faults
CONGESTION_GUIDES ?= $(FLOW_DIR)/12_route.guides
CONGESTION_LOG ?= $(FLOW_DIR)/12_route.log
CONGESTION_DB ?= $(FLOW_DIR)/11_stitch.odb
CONGESTION_VARS ?= $(FLOW_DIR)/vars.tcl
CONGESTION_COUNT ?= boundaries

# guides, route log, count, picture
congestion_draw = klayout -zz -r flow/scripts/congestion_map.py -rd guides=$(1) -rd db_def=$(CONGESTION_DIR)/frx.def \
  -rd flow_vars=$(CONGESTION_VARS) -rd route_log=$(2) -rd count=$(3) -rd image=$(4)

# The DEF gives the die, tracks, memories, blockages and power wires, which the route stage leaves as they
# are in its input database. Guides or a log older than that database belong to an earlier run.
define congestion_inputs
@mkdir -p $(CONGESTION_DIR)
@for file in $(CONGESTION_DB) $(CONGESTION_GUIDES) $(CONGESTION_LOG) $(CONGESTION_VARS); do \
  test -f $$file || { echo "congestion_map: $$file does not exist"; exit 1; }; \
done
@test ! $(CONGESTION_DB) -nt $(CONGESTION_GUIDES) || { echo "congestion_map: $(CONGESTION_GUIDES) is older than $(CONGESTION_DB)"; exit 1; }
@test ! $(CONGESTION_GUIDES) -nt $(CONGESTION_LOG) || { echo "congestion_map: $(CONGESTION_LOG) is older than $(CONGESTION_GUIDES)"; exit 1; }
echo "read_db $(CONGESTION_DB); write_def $(CONGESTION_DIR)/frx.def" \
  | openroad -no_init -no_splash -threads 2 -exit > $(CONGESTION_DIR)/frx_def.log 2>&1 \
  || { tail -20 $(CONGESTION_DIR)/frx_def.log; exit 1; }
endef

.PHONY: congestion_map congestion_map_fault
congestion_map:
	$(congestion_inputs)
	$(call congestion_draw,$(CONGESTION_GUIDES),$(CONGESTION_LOG),$(CONGESTION_COUNT),$(CONGESTION_DIR)/congestion_map.png)

# A planted hot spot must show over 100% at its own gcell and add to its layer's gcells over 100%, and a
# bad input must stop the map with the expected message. The unchanged input is drawn first with each
# count, so that each fault is the only cause.
congestion_layer_over = $$(awk -v layer=$$layer '$$1 == layer && ($$2 == "H" || $$2 == "V") {print $$9}' $(1) 2>/dev/null)
congestion_expect_over = $(call congestion_draw,$(2),$(CONGESTION_LOG),$(3),$$F/$(1).png) > $$F/$(1).log 2>&1; \
	status=$$?; planted="$$(cat $$F/$(1).box)"; layer=$${planted\#\#* }; \
	ratio=$$(grep -F -- "$$planted " $$F/$(1).txt 2>/dev/null | awk '{print $$NF}' | tr -d %); \
	before=$(call congestion_layer_over,$$F/unchanged_$(3).txt); after=$(call congestion_layer_over,$$F/$(1).txt); \
	if [ $$status -eq 0 ] && [ -n "$$ratio" ] && { [ "$$ratio" = inf ] || [ "$$ratio" -gt 100 ]; } && \
	   [ -n "$$before" ] && [ "$${after:-0}" -gt "$$before" ] && \
	   grep -q '^gcells over 100% on their worst layer: [1-9]' $$F/$(1).txt; then \
	  echo "caught $(1): $$planted at $$ratio%, $$layer gcells over 100% from $$before to $$after"; \
	else \
	  echo "missed $(1): $$planted is not over 100%"; tail -3 $$F/$(1).log; missed=$$((missed + 1)); \
	fi;
congestion_expect_pass = if $(call congestion_draw,$(CONGESTION_GUIDES),$(CONGESTION_LOG),$(1),$$F/unchanged_$(1).png) \
	  > $$F/unchanged_$(1).log 2>&1; then \
	  echo "passed unchanged_$(1): $$(grep '^gcells over 100%' $$F/unchanged_$(1).txt)"; \
	else \
	  echo "failed unchanged_$(1): the clean input stops the map"; tail -3 $$F/unchanged_$(1).log; missed=$$((missed + 1)); \
	fi;
congestion_expect_stop = if $(call congestion_draw,$(2),$(3),gcells,$$F/$(1).png) \
	  > $$F/$(1).log 2>&1; then \
	  echo "missed $(1): the map was drawn"; missed=$$((missed + 1)); \
	elif grep -q -E -- '$(4)' $$F/$(1).log; then \
	  echo "caught $(1): $$(grep -m1 -E -- '$(4)' $$F/$(1).log | cut -c1-160)"; \
	else \
	  echo "missed $(1): no '$(4)'"; tail -3 $$F/$(1).log; missed=$$((missed + 1)); \
	fi;

congestion_map_fault:
	$(congestion_inputs)
	@rm -rf $(CONGESTION_FAULTS)
	@mkdir -p $(CONGESTION_FAULTS)
	@awk 'NF == 5 && $$5 ~ /^M[56]$$/ && $$3 - $$1 == $$4 - $$2 { printf "(%.3f, %.3f) um %s\n", $$1 / 1000, $$2 / 1000, $$5; exit }' \
	  $(CONGESTION_GUIDES) > $(CONGESTION_FAULTS)/stacked.box
	@awk 'NF == 5 && !done && $$5 ~ /^M[56]$$/ && $$3 - $$1 == $$4 - $$2 { for (i = 1; i < 200; i++) print; done = 1 } { print }' \
	  $(CONGESTION_GUIDES) > $(CONGESTION_FAULTS)/stacked.guides
	@awk 'NF == 5 && $$5 ~ /^M[246]$$/ && $$3 - $$1 == 2 * ($$4 - $$2) { printf "(%.3f, %.3f) um %s\n", $$1 / 1000, $$2 / 1000, $$5; exit }' \
	  $(CONGESTION_GUIDES) > $(CONGESTION_FAULTS)/crossing.box
	@awk 'NF == 5 && !done && $$5 ~ /^M[246]$$/ && $$3 - $$1 == 2 * ($$4 - $$2) { for (i = 1; i < 200; i++) print; done = 1 } { print }' \
	  $(CONGESTION_GUIDES) > $(CONGESTION_FAULTS)/crossing.guides
	@awk 'NF == 5 && !done { $$2 = "1l" $$2; done = 1 } { print }' $(CONGESTION_GUIDES) > $(CONGESTION_FAULTS)/letters.guides
	@awk '{ print } NR > 1000 && $$1 == "(" { exit }' $(CONGESTION_GUIDES) > $(CONGESTION_FAULTS)/truncated.guides
	@awk 'NF == 5 && !done && $$5 ~ /^M[2-7]$$/ { $$1 = $$1 + 1; done = 1 } { print }' $(CONGESTION_GUIDES) > $(CONGESTION_FAULTS)/off_grid.guides
	@: > $(CONGESTION_FAULTS)/empty.guides
	@sed '/Final congestion report/,/^Total/d' $(CONGESTION_LOG) > $(CONGESTION_FAULTS)/no_table.log
	@missed=0; F=$(CONGESTION_FAULTS); \
	$(call congestion_expect_pass,gcells) \
	$(call congestion_expect_pass,boundaries) \
	$(call congestion_expect_over,stacked,$$F/stacked.guides,gcells) \
	$(call congestion_expect_over,crossing,$$F/crossing.guides,boundaries) \
	$(call congestion_expect_stop,missing,$$F/missing.guides,$(CONGESTION_LOG),missing.guides does not exist) \
	$(call congestion_expect_stop,empty,$$F/empty.guides,$(CONGESTION_LOG),holds no box on M2 to M7) \
	$(call congestion_expect_stop,letters,$$F/letters.guides,$(CONGESTION_LOG),unparsed line: [0-9]+ 1l) \
	$(call congestion_expect_stop,truncated,$$F/truncated.guides,$(CONGESTION_LOG),ends inside the guides of net) \
	$(call congestion_expect_stop,off_grid,$$F/off_grid.guides,$(CONGESTION_LOG),is not on a gcell grid) \
	$(call congestion_expect_stop,no_table,$(CONGESTION_GUIDES),$$F/no_table.log,has no complete final congestion report) \
	if [ $$missed -gt 0 ]; then echo "congestion map faults: $$missed missed"; exit 1; fi; \
	echo "congestion map faults: all caught"
