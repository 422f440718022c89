# plane receiver unit tests: directed scenarios and a cycle reference, under verilator and icarus

PLANE_RX_DIR := tests/unit/plane_rx
PLANE_RX_BUILD := build/unit/plane_rx
PLANE_RX_RTL := rtl/frx_plane_rx.sv
PLANE_RX_TB := $(PLANE_RX_DIR)/tb_plane_rx.sv
PLANE_RX_VECTORS := $(PLANE_RX_BUILD)/crc_vectors.hex
PLANE_RX_PYTHON ?= python3
PLANE_RX_SEEDS := 1 2 3

# every fault breaks the input of the check of the same name, which must then fail
PLANE_RX_FAULTS := crc_reference lock_acquire crc_intact crc_error jump spurious_sos header_seq_error \
  header_behind duplicate window_refusal pointer_refusal resync_refusal window_moved erased_outside late_open \
  late_words withdraw_resync withdraw_pointers withdraw_lock deadline_miss regain miss_passed good_and_miss double_event lock_loss wrap gaps back_to_back latency disabled \
  reset slot_reuse scoreboard

.PHONY: unit-plane-rx unit-plane-rx-faults
unit-plane-rx: $(PLANE_RX_BUILD)/lint.log $(PLANE_RX_BUILD)/verilator.log $(PLANE_RX_BUILD)/icarus.log
	@echo "unit-plane-rx: all runs passed"

$(PLANE_RX_BUILD)/lint.log: $(PLANE_RX_RTL)
	@mkdir -p $(PLANE_RX_BUILD)
	for plane in 0 5 9; do \
	  verilator --lint-only -Wall -GPLANE=4\'d$$plane --top-module frx_plane_rx $(PLANE_RX_RTL) || exit 1; \
	done > $@.run 2>&1
	mv $@.run $@

$(PLANE_RX_VECTORS): $(PLANE_RX_DIR)/crc_vectors.py
	@mkdir -p $(PLANE_RX_BUILD)
	$(PLANE_RX_PYTHON) $< --out $@ --plane 5 --first 0x123C --count 32

$(PLANE_RX_BUILD)/verilator/tb_plane_rx: $(PLANE_RX_RTL) $(PLANE_RX_TB)
	@mkdir -p $(PLANE_RX_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module tb_plane_rx --Mdir $(PLANE_RX_BUILD)/verilator \
	  -o tb_plane_rx $(PLANE_RX_RTL) $(PLANE_RX_TB) > $(PLANE_RX_BUILD)/verilator_build.log 2>&1 \
	  || (tail -40 $(PLANE_RX_BUILD)/verilator_build.log; exit 1)

$(PLANE_RX_BUILD)/verilator.log: $(PLANE_RX_BUILD)/verilator/tb_plane_rx $(PLANE_RX_VECTORS)
	rm -f $@.run
	for seed in $(PLANE_RX_SEEDS); do \
	  $< +vectors=$(PLANE_RX_VECTORS) +seed=$$seed >> $@.run 2>&1 || exit 1; \
	done
	test $$(grep -c '^PASS' $@.run) -eq $(words $(PLANE_RX_SEEDS))
	mv $@.run $@

# four-state run of the same bench
$(PLANE_RX_BUILD)/icarus.log: $(PLANE_RX_RTL) $(PLANE_RX_TB) $(PLANE_RX_VECTORS)
	iverilog -g2012 -o $(PLANE_RX_BUILD)/tb_plane_rx.vvp $(PLANE_RX_RTL) $(PLANE_RX_TB)
	vvp -n $(PLANE_RX_BUILD)/tb_plane_rx.vvp +vectors=$(PLANE_RX_VECTORS) > $@.run
	grep -q '^PASS' $@.run
	mv $@.run $@

# each fault run must end in FAIL with its own check among the failures
unit-plane-rx-faults: $(PLANE_RX_BUILD)/verilator/tb_plane_rx $(PLANE_RX_VECTORS)
	rm -f $(PLANE_RX_BUILD)/faults.log
	for fault in $(PLANE_RX_FAULTS); do \
	  $< +vectors=$(PLANE_RX_VECTORS) +fault=$$fault > $(PLANE_RX_BUILD)/fault_$$fault.log 2>&1; \
	  grep -q "^CHECK $$fault .*FAIL" $(PLANE_RX_BUILD)/fault_$$fault.log || { echo "fault $$fault not caught"; exit 1; }; \
	  grep -q '^FAIL' $(PLANE_RX_BUILD)/fault_$$fault.log || { echo "fault $$fault run passed"; exit 1; }; \
	  echo "$$fault: $$(grep -c 'FAIL$$' $(PLANE_RX_BUILD)/fault_$$fault.log) checks failed:" \
	    $$(grep 'FAIL$$' $(PLANE_RX_BUILD)/fault_$$fault.log | awk '{print $$2}') >> $(PLANE_RX_BUILD)/faults.log; \
	done
	cat $(PLANE_RX_BUILD)/faults.log
