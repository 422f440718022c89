# the whole sign-off: every stage to GDS, the project's own checks, then the sign-off command on all of it

SIGNOFF_OUT := build/signoff/full

.PHONY: signoff own_checks
own_checks: clock_report scan_shift layout_checks reset_x

signoff: $(FLOW_DIR)/final.gds
	$(MAKE) --no-print-directory -k own_checks; own=$$?; \
	signoff run signoff/frx.toml -D flow=$(FLOW_DIR) -j 8 --out $(SIGNOFF_OUT); verdict=$$?; \
	test $$own -eq 0 -a $$verdict -eq 0
