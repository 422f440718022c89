# top-level make: every result rebuilds from committed files
# each area adds its targets in mk/*.mk

.PHONY: all
all: help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: model lint bench synth place signoff ci"
