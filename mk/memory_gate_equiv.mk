# equivalence of the gated memory wrapper with the frozen one: a miter over the wrapper's ports with the
# memory's model and the clock gate's model, both copies started from zeros, every input free in every step

MEMORY_GATE_EQUIV_DIR ?= build/memory_gate_equiv
MEMORY_GATE_EQUIV_FROZEN ?= ae432a2
MEMORY_GATE_EQUIV_SOURCES := tests/equiv
MEMORY_GATE_EQUIV_MODELS := tests/sim_models/ICGx1_ASAP7_75t_L.sv rtl/model/fakeregfile_128x64.sv
MEMORY_GATE_EQUIV_MITER := $(MEMORY_GATE_EQUIV_SOURCES)/memory_gate_miter.sv $(MEMORY_GATE_EQUIV_SOURCES)/memory_gate_miter.ys
MEMORY_GATE_EQUIV_SECONDS ?= 900

# wrongly gated wrappers, each of which must end in a counterexample
MEMORY_GATE_EQUIV_FAULTS ?= read_by_write write_by_read

.PHONY: memory-gate-equiv memory-gate-equiv-fault
.PRECIOUS: $(MEMORY_GATE_EQUIV_DIR)/%/frx_sram_2p.sv $(MEMORY_GATE_EQUIV_DIR)/%/miter.aig $(MEMORY_GATE_EQUIV_DIR)/%/proof.log

# The frozen wrapper is read from git on every call, so a missing git or commit fails the target rather than
# leaving an earlier copy in use. The file is rewritten only when it changes.
$(MEMORY_GATE_EQUIV_DIR)/frozen/frx_sram_2p_frozen.sv: FORCE
	@mkdir -p $(@D)
	git rev-parse --verify --quiet $(MEMORY_GATE_EQUIV_FROZEN)^{commit} > /dev/null \
	  || { echo "memory-gate-equiv: git cannot read commit $(MEMORY_GATE_EQUIV_FROZEN) of the frozen RTL"; exit 1; }
	git show $(MEMORY_GATE_EQUIV_FROZEN):rtl/frx_sram_2p.sv > $@.git
	sed 's/^module frx_sram_2p (/module frx_sram_2p_frozen (/' $@.git > $@.new
	grep -q '^module frx_sram_2p_frozen (' $@.new || { echo "memory-gate-equiv: no frx_sram_2p in the frozen RTL"; exit 1; }
	@rm $@.git
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# wrapper under test: the checkout's own, or a wrongly gated copy of it
$(MEMORY_GATE_EQUIV_DIR)/gated/frx_sram_2p.sv: rtl/frx_sram_2p.sv
	@mkdir -p $(@D)
	cp $< $@

# The sed script changes exactly one line of the wrapper, which the line count below checks, because a script
# that no longer matches would prove the wrapper equal to the frozen one and hide the fault.
$(MEMORY_GATE_EQUIV_DIR)/fault_%/frx_sram_2p.sv: $(MEMORY_GATE_EQUIV_SOURCES)/memory_gate_fault_%.sed rtl/frx_sram_2p.sv
	@mkdir -p $(@D)
	sed -f $< rtl/frx_sram_2p.sv > $@.new
	diff rtl/frx_sram_2p.sv $@.new > $(@D)/fault.diff; \
	  test $$(grep -c '^>' $(@D)/fault.diff) -eq 1 || { echo "fault $*: the sed script does not change one line"; exit 1; }
	mv $@.new $@

$(MEMORY_GATE_EQUIV_DIR)/%/miter.aig: $(MEMORY_GATE_EQUIV_DIR)/%/frx_sram_2p.sv $(MEMORY_GATE_EQUIV_DIR)/frozen/frx_sram_2p_frozen.sv \
  rtl/frx_icg.sv $(MEMORY_GATE_EQUIV_MODELS) $(MEMORY_GATE_EQUIV_MITER)
	yosys -q -l $(@D)/miter.log -p "read_slang --top memory_gate_miter $(MEMORY_GATE_EQUIV_MODELS) rtl/frx_icg.sv \
	  $(@D)/frx_sram_2p.sv $(MEMORY_GATE_EQUIV_DIR)/frozen/frx_sram_2p_frozen.sv $(MEMORY_GATE_EQUIV_SOURCES)/memory_gate_miter.sv; \
	  script $(MEMORY_GATE_EQUIV_SOURCES)/memory_gate_miter.ys; write_aiger -zinit $@" > /dev/null 2>&1 \
	  || { tail -20 $(@D)/miter.log; exit 1; }

# the prover and its settings are those of the deskew control's miter
$(MEMORY_GATE_EQUIV_DIR)/%/proof.log: $(MEMORY_GATE_EQUIV_DIR)/%/miter.aig
	cd $(@D) && env time -f '$* %e s %M kB' -o proof.time timeout $(MEMORY_GATE_EQUIV_SECONDS) yosys-abc -c "read_aiger miter.aig; \
	  &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500" > proof.log.run 2>&1 \
	  || { tail -5 proof.log.run; echo "$*: no verdict"; exit 1; }
	mv $@.run $@

# a proof passes only with its own line, so a time-out, an undecided miter or a crash fails
memory-gate-equiv: $(MEMORY_GATE_EQUIV_DIR)/gated/proof.log
	@if grep -q '^Networks are equivalent' $<; then echo "memory wrapper: equivalent to $(MEMORY_GATE_EQUIV_FROZEN), $$(cat $(<D)/proof.time)"; \
	else echo "memory wrapper: FAIL, $$(grep -m1 '^Networks are\|asserted in frame' $< || echo 'no verdict')"; exit 1; fi

memory-gate-equiv-fault: $(foreach fault,$(MEMORY_GATE_EQUIV_FAULTS),$(MEMORY_GATE_EQUIV_DIR)/fault_$(fault)/proof.log)
	@failed=0; \
	for fault in $(MEMORY_GATE_EQUIV_FAULTS); do \
	  log=$(MEMORY_GATE_EQUIV_DIR)/fault_$$fault/proof.log; \
	  if grep -q '^Networks are not equivalent' $$log; then echo "fault $$fault: differs, $$(grep -m1 'asserted in frame' $$log)"; \
	  else echo "fault $$fault: missed, $$(grep -m1 '^Networks are' $$log || echo 'no verdict')"; failed=1; fi; \
	done; \
	test $$failed -eq 0
