# caqueta_dsp tool steps

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
FLOW_THREADS ?= 8

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIGNOFF_CONFIG ?= $(PROJECT_ROOT)/signoff/caqueta_dsp.toml

# RTL from the design description
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
DESIGN_KEY = $(if $(wildcard $(DESIGN_JSON)),$(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))))
RTL_FILES ?= $(call DESIGN_KEY,files)
RTL_INCLUDE_DIRS ?= $(call DESIGN_KEY,inc)

# Stage inputs and results
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/caqueta_dsp.v
SYNTH_SCRIPT := $(PROJECT_ROOT)/tools/synth.tcl
BLOCK_SDC := $(addprefix $(PROJECT_ROOT)/constraints/,func.sdc shift.sdc)
FLOW_CONFIG := $(PROJECT_ROOT)/flow/config.mk
FLOORPLAN_INPUTS := $(FLOW_CONFIG) $(BLOCK_SDC) $(addprefix $(PROJECT_ROOT)/flow/, \
  outline.tcl pins.tcl caqueta_dsp.pins scan_swap.tcl macros.tcl pdn.tcl pdn_check.tcl write_def.tcl)
PLACE_INPUTS := $(FLOW_CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,scan_stitch.tcl report_place.tcl)
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/caqueta_dsp/base
FLOW_REPORTS := $(FLOW_BUILD)/orfs/reports/asap7/caqueta_dsp/base
FLOORPLAN_DEF := $(FLOW_BUILD)/floorplan.def
PLACED_DEF := $(FLOW_BUILD)/placed.def

# The flow's make, on the router, with this design's settings
# DONT_USE_CELLS goes on the command line, because the platform's settings would overwrite it.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD)/orfs \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) CAQ_NETLIST=$(SYNTH_NETLIST) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ*'

# Rewrite a stamp only when the hash of its inputs changes, so that a stage restarts on content, not dates
# $(1) stamp, $(2) input files, $(3) settings and versions
define update_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's| .*/| |'; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "Stamp $(notdir $(1)): inputs changed"; fi
endef

.PHONY: synth floorplan place early check-floorplan check-floorplan-bad flow-clean FORCE

# Synthesis
synth: $(SYNTH_NETLIST)

$(FLOW_STAMPS)/synth.sha: FORCE
	$(if $(RTL_FILES),,$(error No RTL files: design.json is missing or lists none))
	$(call update_stamp,$@,$(RTL_FILES) $(SYNTH_SCRIPT) $(BLOCK_SDC),$(shell $(SYNTH_EXE) --version) $(RTL_INCLUDE_DIRS))

$(SYNTH_NETLIST): $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "Synthesis: $(words $(RTL_FILES)) RTL files, log in $(SYNTH_DIR)/synth.log"
	cd $(PROJECT_ROOT) && RTL_INCLUDE_DIRS='$(RTL_INCLUDE_DIRS)' $(SYNTH_EXE) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(FLOW_THREADS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	@python3 $(PROJECT_ROOT)/tools/cell_counts.py $(SYNTH_NETLIST) > $(SYNTH_DIR)/cells_by_unit.txt
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# Floorplan: outline, pins, scan swap, macros, taps and power grid
floorplan: $(FLOORPLAN_DEF)

$(FLOW_STAMPS)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call update_stamp,$@,$(SYNTH_NETLIST) $(FLOORPLAN_INPUTS),$(shell $(PNR_EXE) -version 2>&1 | tail -1))

$(FLOORPLAN_DEF): $(FLOW_STAMPS)/floorplan.sha
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	$(ORFS_MAKE) do-yosys do-1_synth do-floorplan
	$(ORFS_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/write_def.tcl RUN_LOG_NAME_STEM=2_write_def \
	  EXPORT_STAGE=2_floorplan EXPORT_DEF=$@
	@cat $(FLOW_REPORTS)/outline.txt

# Placement through global placement, stitching, repair and legalization
place: $(PLACED_DEF)

$(FLOW_STAMPS)/place.sha: $(FLOW_STAMPS)/floorplan.sha FORCE
	$(call update_stamp,$@,$(FLOW_STAMPS)/floorplan.sha $(PLACE_INPUTS),)

$(PLACED_DEF): $(FLOORPLAN_DEF) $(FLOW_STAMPS)/place.sha
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS_MAKE) do-place
	$(ORFS_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_gp \
	  REPORT_STAGE=3_3_place_gp REPORT_SDC=2_floorplan.sdc REPORT_DEF=$(FLOW_BUILD)/global_placed.def
	$(ORFS_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place \
	  REPORT_STAGE=3_place REPORT_SDC=3_place.sdc REPORT_DEF=$@
	@cat $(FLOW_REPORTS)/3_3_place_gp_summary.txt $(FLOW_REPORTS)/3_place_summary.txt

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Floorplan and scan targets
CHECK_FLOORPLAN = python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(FLOW_CONFIG) \
  --netlist $(SYNTH_NETLIST) --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN) --pins $(PROJECT_ROOT)/flow/caqueta_dsp.pins

# The check must fail on a pin-order file that puts an east pin on the west edge
BAD_PINS := $(PROJECT_ROOT)/tests/cases/check_floorplan/wrong_side.pins

check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)
	@echo "check-floorplan-bad: running the check on $(BAD_PINS), which must fail"
	@python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(FLOW_CONFIG) --only settings,pins \
	  --pins $(BAD_PINS) > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; status=$$?; \
	cat $(FLOW_BUILD)/check_floorplan_bad.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL pins: .*e_sop is placed on the west edge" $(FLOW_BUILD)/check_floorplan_bad.log; then \
	  echo "check-floorplan-bad: the check failed on the wrong side, as it must"; \
	else \
	  echo "check-floorplan-bad: the check did not report e_sop on the wrong side (exit $$status)"; exit 1; \
	fi

flow-clean:
	rm -rf $(FLOW_BUILD)
