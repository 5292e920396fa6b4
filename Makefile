# caqueta_dsp build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/caqueta_dsp.toml
SIGNOFF_JOBS ?= 8

include tools/tools.mk
include protocol/model.mk

.PHONY: ci function bench-check signoff signoff-timing

# Test command of the continuous integration
ci: function place equivalence early check-floorplan check-floorplan-bad
	@echo "ci: every step passed"

# Lock, design description and testbench on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function

# Whole sign-off run on the routed design
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
