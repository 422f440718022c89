# model check of the deskew protocol (rumur), run outside CI

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_MODELS := frx_messages frx_pipeline
MURPHI_THREADS ?= 4
MURPHI_SECONDS ?= 300

.PHONY: model
model: $(foreach m,$(MURPHI_MODELS),$(MURPHI_BUILD)/$(m).log)
	@for m in $(MURPHI_MODELS); do \
	  echo "$$m: $$(grep 'states, .* rules fired' $(MURPHI_BUILD)/$$m.log | sed 's/^[[:space:]]*//')"; \
	done

.SECONDARY: $(foreach m,$(MURPHI_MODELS),$(MURPHI_BUILD)/$(m))

$(MURPHI_BUILD)/%: $(MURPHI_DIR)/%.m
	@mkdir -p $(MURPHI_BUILD)
	rumur --threads $(MURPHI_THREADS) --output $@.c $<
	gcc -O2 -mcx16 -o $@ $@.c -lpthread

# a time-out or any error fails the run: the log must end its status with "No error found"
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%
	timeout $(MURPHI_SECONDS) $< > $@.run 2>&1 || { tail -n 40 $@.run; exit 1; }
	grep -q '^[[:space:]]*No error found\.' $@.run || { tail -n 40 $@.run; exit 1; }
	mv $@.run $@

# every edit in faults.txt undoes one rule; each edited model must report an error within the time-out
.PHONY: model-faults
model-faults:
	@mkdir -p $(MURPHI_BUILD)/faults
	@rm -f $(MURPHI_BUILD)/faults.log
	@grep -v '^#' $(MURPHI_DIR)/faults.txt | while read -r name model edit; do \
	  sed "$$edit" $(MURPHI_DIR)/$$model.m > $(MURPHI_BUILD)/faults/$$name.m; \
	  if cmp -s $(MURPHI_BUILD)/faults/$$name.m $(MURPHI_DIR)/$$model.m; then echo "$$name: edit changed nothing"; exit 1; fi; \
	  rumur --threads $(MURPHI_THREADS) --output $(MURPHI_BUILD)/faults/$$name.c $(MURPHI_BUILD)/faults/$$name.m > /dev/null || exit 1; \
	  gcc -O2 -mcx16 -o $(MURPHI_BUILD)/faults/$$name $(MURPHI_BUILD)/faults/$$name.c -lpthread || exit 1; \
	  timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/faults/$$name > $(MURPHI_BUILD)/faults/$$name.log 2>&1; \
	  failure=$$(grep -m1 'failed' $(MURPHI_BUILD)/faults/$$name.log | sed 's/^[[:space:]]*//'); \
	  if [ -z "$$failure" ]; then echo "$$name: no error reported"; exit 1; fi; \
	  echo "$$name: $$failure" | tee -a $(MURPHI_BUILD)/faults.log; \
	done
