# equivalence of deskew control mutants with the released RTL: a miter over the block's ports, both copies
# started from zeros, every input free in every cycle (resets included), outputs compared in every cycle

MUTANT_EQUIV_DIR ?= build/mutant_equiv
MUTANT_EQUIV_SOURCES := tests/equiv
MUTANT_EQUIV_RTL := rtl/frx_icg.sv rtl/frx_deskew_ctl.sv
MUTANT_EQUIV_MODELS := tests/sim_models/ICGx1_ASAP7_75t_L.sv
MUTANT_EQUIV_MITER := $(MUTANT_EQUIV_SOURCES)/deskew_ctl_miter.sv $(MUTANT_EQUIV_SOURCES)/deskew_ctl_miter.ys
MUTANT_EQUIV_SECONDS ?= 900

# survivors of the sign-off's draw that no input can tell apart from the released RTL
MUTANT_EQUIV_PROVED ?= 21
# mutants that change the outputs, one of them caught by the bench
MUTANT_EQUIV_SEEN ?= 28 100

.PHONY: mutant-equiv mutant-equiv-faults
.PRECIOUS: $(MUTANT_EQUIV_DIR)/%/miter.aig $(MUTANT_EQUIV_DIR)/%/proof.log

# The sed script changes exactly one line of the RTL, which the line count below checks, because a script
# that no longer matches would leave the RTL as it is and prove it equal to itself.
$(MUTANT_EQUIV_DIR)/%/miter.aig: $(MUTANT_EQUIV_SOURCES)/mutant_%.sed $(MUTANT_EQUIV_RTL) $(MUTANT_EQUIV_MODELS) $(MUTANT_EQUIV_MITER)
	@mkdir -p $(@D)
	sed -f $< -e 's/^module frx_deskew_ctl (/module frx_deskew_ctl_mutant (/' rtl/frx_deskew_ctl.sv > $(@D)/frx_deskew_ctl_mutant.sv
	diff rtl/frx_deskew_ctl.sv $(@D)/frx_deskew_ctl_mutant.sv > $(@D)/mutant.diff; \
	  test $$(grep -c '^>' $(@D)/mutant.diff) -eq 2 || { echo "mutant $*: the sed script does not change one line"; exit 1; }
	yosys -q -l $(@D)/miter.log -p "read_slang --top deskew_ctl_miter -G HOLD_TIMEOUT=$(or $(MUTANT_EQUIV_HOLD_$*),0) \
	  $(MUTANT_EQUIV_MODELS) $(MUTANT_EQUIV_RTL) $(@D)/frx_deskew_ctl_mutant.sv $(MUTANT_EQUIV_SOURCES)/deskew_ctl_miter.sv; \
	  script $(MUTANT_EQUIV_SOURCES)/deskew_ctl_miter.ys; write_aiger -zinit $@" > /dev/null 2>&1 \
	  || { tail -20 $(@D)/miter.log; exit 1; }

# dprove does induction over the register correspondences that scorr finds, as the sign-off's own prover does.
# It runs in the build folder because it leaves an undecided miter in its working folder.
$(MUTANT_EQUIV_DIR)/%/proof.log: $(MUTANT_EQUIV_DIR)/%/miter.aig
	cd $(@D) && timeout $(MUTANT_EQUIV_SECONDS) yosys-abc -c "read_aiger miter.aig; &get; &lcorr; &scl; &scorr; &put; \
	  dprove -r -m -j -F 2 -V 0 -A 8 -E 500" > proof.log.run 2>&1 || { tail -5 proof.log.run; echo "mutant $*: no verdict"; exit 1; }
	mv $@.run $@

# a proof passes only with its own line, so a time-out, an undecided miter or a crash fails
mutant-equiv: $(foreach mutant,$(MUTANT_EQUIV_PROVED),$(MUTANT_EQUIV_DIR)/$(mutant)/proof.log)
	@failed=0; \
	for mutant in $(MUTANT_EQUIV_PROVED); do \
	  log=$(MUTANT_EQUIV_DIR)/$$mutant/proof.log; \
	  if grep -q '^Networks are equivalent\|^UNSATISFIABLE' $$log; then echo "mutant $$mutant: equivalent"; \
	  else echo "mutant $$mutant: FAIL, $$(grep -m1 '^Networks are\|asserted in frame' $$log || echo 'no verdict')"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# each mutant here must end in a counterexample
mutant-equiv-faults: $(foreach mutant,$(MUTANT_EQUIV_SEEN),$(MUTANT_EQUIV_DIR)/$(mutant)/proof.log)
	@failed=0; \
	for mutant in $(MUTANT_EQUIV_SEEN); do \
	  log=$(MUTANT_EQUIV_DIR)/$$mutant/proof.log; \
	  if grep -qi '^Networks are not equivalent' $$log; then echo "mutant $$mutant: differs, $$(grep -m1 'asserted in frame' $$log)"; \
	  else echo "mutant $$mutant: missed, $$(grep -m1 '^Networks are' $$log || echo 'no verdict')"; failed=1; fi; \
	done; \
	test $$failed -eq 0
