# top-level make: every result rebuilds from committed files
# each area adds its targets in mk/*.mk

.PHONY: all
all: help

# a recipe that fails leaves no target behind, so that the next call runs it again
.DELETE_ON_ERROR:

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: model lint bench synth place signoff ci"
