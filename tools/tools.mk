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
# A flow setting that names further hook scripts lists them in FLOORPLAN_HOOKS, PLACE_HOOKS and CTS_HOOKS.
# Settings given on the command line, which no file holds, are listed in FLOW_SETTINGS for the floorplan's stamp.
FLOW_SETTINGS ?=
FLOORPLAN_HOOKS ?=
PLACE_HOOKS ?=
CTS_HOOKS ?=
FLOORPLAN_INPUTS := $(FLOW_CONFIG) $(BLOCK_SDC) $(addprefix $(PROJECT_ROOT)/flow/, \
  outline.tcl pins.tcl caqueta_dsp.pins scan_swap.tcl macros.tcl pdn.tcl pdn_check.tcl write_def.tcl) $(FLOORPLAN_HOOKS)
PLACE_INPUTS := $(FLOW_CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,scan_stitch.tcl report_place.tcl) $(PLACE_HOOKS)
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/caqueta_dsp/base
FLOW_REPORTS := $(FLOW_BUILD)/orfs/reports/asap7/caqueta_dsp/base
FLOORPLAN_DEF := $(FLOW_BUILD)/floorplan.def
PLACED_DEF := $(FLOW_BUILD)/placed.def
CTS_INPUTS := $(FLOW_CONFIG) $(BLOCK_SDC) $(addprefix $(PROJECT_ROOT)/flow/,cts.tcl post_cts.tcl stage_summary.tcl) $(CTS_HOOKS)
CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
GRT_INPUTS := $(FLOW_CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,global_route.tcl stage_summary.tcl)
GRT_ODB := $(FLOW_RESULTS)/5_1_grt.odb
ROUTE_ODB := $(FLOW_RESULTS)/5_route.odb
FINAL_INPUTS := $(FLOW_CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,final.tcl final_timing.tcl stage_summary.tcl)
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_DEF := $(FINAL_DIR)/caqueta_dsp.def
FLOW_LOGS := $(FLOW_BUILD)/orfs/logs/asap7/caqueta_dsp/base

# The flow's make, on the router, with this design's settings
# DONT_USE_CELLS goes on the command line, because the platform's settings would overwrite it.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD)/orfs \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) CAQ_NETLIST=$(SYNTH_NETLIST) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ*'

# Checks of the built design, and the cell models that their simulations read
CHECKS_BUILD := $(PROJECT_ROOT)/build/checks
CHECK_CELLS := $(CHECKS_BUILD)/cells/cells_tt.v

# Rewrite a stamp only when the hash of its inputs changes, so that a stage restarts on content, not dates
# $(1) stamp, $(2) input files, $(3) settings and versions
define update_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's| .*/| |'; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "Stamp $(notdir $(1)): inputs changed"; fi
endef

.PHONY: synth floorplan place cts grt route final picture early check-floorplan check-floorplan-bad flow-clean FORCE

# Synthesis
synth: $(SYNTH_NETLIST)

$(FLOW_STAMPS)/synth.sha: FORCE
	$(if $(RTL_FILES),,$(error No RTL files: design.json is missing or lists none))
	$(call update_stamp,$@,$(RTL_FILES) $(SYNTH_SCRIPT) $(BLOCK_SDC),$(shell $(SYNTH_EXE) --version) $(RTL_INCLUDE_DIRS))

$(SYNTH_NETLIST): $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "Synthesis: $(words $(RTL_FILES)) RTL files, log in $(SYNTH_DIR)/synth.log"
	cd $(PROJECT_ROOT) && RTL_INCLUDE_DIRS='$(RTL_INCLUDE_DIRS)' SYNTH_SDC=$(firstword $(BLOCK_SDC)) \
	  $(SYNTH_EXE) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(FLOW_THREADS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	@python3 $(PROJECT_ROOT)/tools/cell_counts.py $(SYNTH_NETLIST) > $(SYNTH_DIR)/cells_by_unit.txt
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# Floorplan: outline, pins, scan swap, macros, taps and power grid
floorplan: $(FLOORPLAN_DEF)

$(FLOW_STAMPS)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call update_stamp,$@,$(SYNTH_NETLIST) $(FLOORPLAN_INPUTS),$(strip $(shell $(PNR_EXE) -version 2>&1 | tail -1) $(FLOW_SETTINGS)))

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

# Clock tree, with timing repair against the built tree
cts: $(CTS_ODB)

$(FLOW_STAMPS)/cts.sha: $(FLOW_STAMPS)/place.sha FORCE
	$(call update_stamp,$@,$(FLOW_STAMPS)/place.sha $(CTS_INPUTS),)

$(CTS_ODB): $(PLACED_DEF) $(FLOW_STAMPS)/cts.sha
	rm -f $(FLOW_RESULTS)/4_*
	@echo "Clock tree: log in $(FLOW_BUILD)/orfs/logs/asap7/caqueta_dsp/base/4_1_cts.log"
	$(ORFS_MAKE) do-cts
	@cat $(FLOW_REPORTS)/4_cts_summary.txt

# Global route, with repair and a timing report at both corners
grt: $(GRT_ODB)

$(FLOW_STAMPS)/grt.sha: $(FLOW_STAMPS)/cts.sha FORCE
	$(call update_stamp,$@,$(FLOW_STAMPS)/cts.sha $(GRT_INPUTS),)

$(GRT_ODB): $(CTS_ODB) $(FLOW_STAMPS)/grt.sha
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	@echo "Global route: log in $(FLOW_LOGS)/5_1_grt.log"
	$(ORFS_MAKE) do-5_1_grt
	@grep -E "GRT-0(096|101|103|116)|[Oo]verflow" $(FLOW_LOGS)/5_1_grt.log | tail -5
	@cat $(FLOW_REPORTS)/5_1_grt_summary.txt

# Detailed route and fill cells
route: $(ROUTE_ODB)

$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/grt.sha FORCE
	$(call update_stamp,$@,$(FLOW_STAMPS)/grt.sha $(FLOW_CONFIG),)

$(ROUTE_ODB): $(GRT_ODB) $(FLOW_STAMPS)/route.sha
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route* $(FLOW_RESULTS)/6_*
	@echo "Detailed route: log in $(FLOW_LOGS)/5_2_route.log"
	$(ORFS_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -E "DRT-0(199|198)|[Vv]iolations" $(FLOW_LOGS)/5_2_route.log | tail -3

# ECO on the extracted routes: repair, then route again only what the repair touched
# The flow's final steps read 5_route.odb, so the ECO result is copied over it and then touched, to keep make
# from taking the copy for a new route. Every run starts from 5_3_fillcell.odb, the router's own result,
# which stays as it was. Hold repair pads only the ends under the margin, to keep the ECO small.
ECO_INPUTS := $(FLOW_CONFIG) $(PROJECT_ROOT)/flow/eco.tcl
ECO_ODB := $(FLOW_RESULTS)/5_4_eco.odb
ECO_HOLD_ARGS ?= -hold_missed_only

.PHONY: eco

eco: $(ECO_ODB)

$(FLOW_STAMPS)/eco.sha: $(FLOW_STAMPS)/route.sha FORCE
	$(call update_stamp,$@,$(FLOW_STAMPS)/route.sha $(ECO_INPUTS),$(ECO_HOLD_ARGS))

$(ECO_ODB): $(ROUTE_ODB) $(FLOW_STAMPS)/eco.sha
	rm -f $(FLOW_RESULTS)/5_4_* $(FLOW_RESULTS)/6_*
	@echo "ECO: log in $(FLOW_LOGS)/5_4_eco.log"
	$(ORFS_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)'
	cp $@ $(ROUTE_ODB)
	touch $@
	@cat $(FLOW_REPORTS)/5_4_eco_summary.txt

# Fill, extraction, final report and the GDS merge
final: $(FINAL_DEF)

$(FLOW_STAMPS)/final.sha: $(FLOW_STAMPS)/eco.sha FORCE
	$(call update_stamp,$@,$(FLOW_STAMPS)/eco.sha $(FINAL_INPUTS),)

$(FINAL_DEF): $(ECO_ODB) $(FLOW_STAMPS)/final.sha
	rm -f $(FLOW_RESULTS)/6_*
	@echo "Final report: log in $(FLOW_LOGS)/6_report.log"
	$(ORFS_MAKE) do-finish
	$(ORFS_MAKE) do-gds
	@mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_DIR)/caqueta_dsp.gds
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/caqueta_dsp.v
	cp $(FLOW_RESULTS)/6_final.sdc $(FINAL_DIR)/caqueta_dsp.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(FINAL_DIR)/caqueta_dsp.spef
	cp $(FLOW_RESULTS)/6_final.def $@
	@cat $(FLOW_REPORTS)/6_final_summary.txt

# Clock arrivals on the worst setup paths, the wires inside each lane and the thresholds, stage by stage
REPORT_STAGES ?= 3_place 4_cts 5_1_grt 6_final

.PHONY: stage-paths

stage-paths:
	@for stage in $(REPORT_STAGES); do \
	  $(ORFS_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/path_report.tcl RUN_LOG_NAME_STEM=$${stage}_paths \
	    REPORT_STAGE=$$stage REPORT_SDC=$$stage.sdc > /dev/null || exit 1; \
	  cat $(FLOW_REPORTS)/$${stage}_paths.txt; \
	done

# Standard-cell power of a stage on the workload, with the stage's own netlist and estimated wires
# The netlist is simulated as the idle-power run does, from a random start, over the whole run and its two
# windows, and the power comes from the typical Liberty. The router writes the estimate once for each corner,
# with the same wires, and the slow corner's file is read.
POWER_STAGE ?= 4_cts
STAGE_POWER_DIR = $(FLOW_BUILD)/stage_power/$(POWER_STAGE)
STAGE_POWER_CONFIG ?= $(SIGNOFF_CONFIG)
STAGE_POWER_LIMIT_MW ?=

.PHONY: stage-power

stage-power: override CHECKS_BUILD = $(STAGE_POWER_DIR)
stage-power: $(CHECK_CELLS)
	@mkdir -p $(STAGE_POWER_DIR)
	$(ORFS_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/stage_power_export.tcl RUN_LOG_NAME_STEM=$(POWER_STAGE)_power_export \
	  POWER_STAGE=$(POWER_STAGE) POWER_SDC=$(POWER_STAGE).sdc POWER_NETLIST=$(STAGE_POWER_DIR)/stage.v \
	  POWER_SPEF=$(STAGE_POWER_DIR)/stage.spef > $(STAGE_POWER_DIR)/export.log 2>&1 || { tail -5 $(STAGE_POWER_DIR)/export.log; exit 1; }
	$(call run_check,stage-power,python3 $(PROJECT_ROOT)/scripts/stage_power.py --simulator '$(POWER_SIM)' \
	  --netlist $(STAGE_POWER_DIR)/stage.v --spef $(STAGE_POWER_DIR)/stage_slow.spef --cells $(CHECK_CELLS) \
	  --liberty $(call check_libs,TT) --root $(PROJECT_ROOT) --config $(STAGE_POWER_CONFIG) --design $(DESIGN_JSON) \
	  --label $(POWER_STAGE) --out $(STAGE_POWER_DIR) $(if $(STAGE_POWER_LIMIT_MW),--limit-mw $(STAGE_POWER_LIMIT_MW)))
	@grep -A4 "^stage-power: $(POWER_STAGE)" $(CHECKS_BUILD)/stage-power.log

# Useful-skew trial on a copy of the clock-tree database, which the flow's stages never read
TRIAL_USEFUL_SKEW ?= 30
TRIAL_MAX_SKEW ?= 60
SKEW_TRIAL_HOME := $(FLOW_BUILD)/skew_trial

.PHONY: skew-trial

skew-trial: $(CTS_ODB)
	@mkdir -p $(SKEW_TRIAL_HOME)/results/asap7/caqueta_dsp/base
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(SKEW_TRIAL_HOME)/results/asap7/caqueta_dsp/base/
	$(ORFS_MAKE) WORK_HOME=$(SKEW_TRIAL_HOME) run RUN_SCRIPT=$(PROJECT_ROOT)/tools/skew_trial.tcl RUN_LOG_NAME_STEM=skew_trial \
	  TRIAL_USEFUL_SKEW=$(TRIAL_USEFUL_SKEW) TRIAL_MAX_SKEW=$(TRIAL_MAX_SKEW) > $(SKEW_TRIAL_HOME)/skew_trial.log 2>&1 \
	  || { tail -5 $(SKEW_TRIAL_HOME)/skew_trial.log; exit 1; }
	@grep -E "Skew trial|CTS-090[34]" $(SKEW_TRIAL_HOME)/skew_trial.log

# Picture of the routed layout for the README
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(ASAP7_LEF_DIR)/,fakeram_256x64.lef fakeram7_128x64.lef fakeram7_256x32.lef)

PICTURE_PNG ?= $(PROJECT_ROOT)/doc/layout.png

picture: $(FINAL_DEF)
	@echo "Layout picture: from $(FINAL_DEF) to $(PICTURE_PNG)"
	$(or $(PYTHON_EXE),python3) $(PROJECT_ROOT)/scripts/layout_picture.py --def $(FINAL_DEF) \
	  --lef $(PICTURE_LEFS) --png $(PICTURE_PNG) --width 440

# Picture of a stage, with the global router's last congestion report
PICTURE_STAGE ?= 5_1_grt
STAGE_CONGESTION = $(firstword $(wildcard $(addprefix $(FLOW_REPORTS)/,congestion_post_recover_power.rpt \
  congestion_post_repair_timing.rpt congestion_post_repair_design.rpt congestion.rpt)))

.PHONY: stage-picture

stage-picture:
	$(ORFS_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/write_def.tcl RUN_LOG_NAME_STEM=$(PICTURE_STAGE)_write_def \
	  EXPORT_STAGE=$(PICTURE_STAGE) EXPORT_DEF=$(FLOW_BUILD)/$(PICTURE_STAGE).def > /dev/null
	$(if $(STAGE_CONGESTION),,$(error No congestion report in $(FLOW_REPORTS)))
	$(or $(PYTHON_EXE),python3) $(PROJECT_ROOT)/scripts/layout_picture.py --def $(FLOW_BUILD)/$(PICTURE_STAGE).def \
	  --lef $(PICTURE_LEFS) --png $(PICTURE_PNG) --width 440 --congestion $(STAGE_CONGESTION)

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

# Equivalence of the placed netlist with the RTL
# The placed netlist is the last one through global placement: after the scan swap, the stitching and the
# placement repair. scan_en is held at 0, and the scan outputs leave the reference and a copy of the
# netlist. The checker refuses a path through a symbolic link and inputs in its working folder, so it runs
# in the real folder, with its inputs one folder below.
EQUIVALENCE_EXE ?= eqcheck
EQUIVALENCE_BUDGET_S ?= 900
PLACED_VERILOG := $(FLOW_BUILD)/placed.v
EQUIVALENCE_DIR := $(FLOW_BUILD)/equivalence
EQUIVALENCE_BAD_DIR := $(FLOW_BUILD)/equivalence_bad
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_2*.lib) \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
  $(addprefix $(ASAP7_LIB_DIR)/,fakeram_256x64.lib fakeram7_128x64.lib fakeram7_256x32.lib)
EQUIVALENCE_COMMA := ,
EQUIVALENCE_EMPTY :=
EQUIVALENCE_SPACE := $(EQUIVALENCE_EMPTY) $(EQUIVALENCE_EMPTY)

# Job file lines
# The reference's findings name an x constant, hence golden_x: dont_care.
# The control rule stays off. On the placed netlists of the current RTL it leaves one pin undecided and the
# proof runs out of its 900 s, while the synthesized netlist proves with it, and without it the placed
# netlist proves in under half a minute.
EQUIVALENCE_JOB := "input_paths:" \
  "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
  "  - ['inputs/placed.v', 'inputs/ref.v.boxes']" \
  "verilog_design1_top: 'caqueta_dsp'" \
  "verilog_design2_top: 'caqueta_dsp'" \
  "liberty_files: [$(subst $(EQUIVALENCE_SPACE),$(EQUIVALENCE_COMMA) ,$(strip $(patsubst %,'%',$(EQUIVALENCE_LIBS))))]" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "control_rule: off" \
  "clock: ['clk']" \
  "constants: {scan_en: 0}" \
  "hints: ['inputs/stages']" \
  "budget_wall_s: $(EQUIVALENCE_BUDGET_S)" \
  "threads: $(FLOW_THREADS)" \
  "report_json: report.json" \
  "log_file: eqcheck.log"

# Reference, netlist copy, hints and job in a fresh folder
# $(1) working folder
define equivalence_inputs
	$(if $(RTL_INCLUDE_DIRS),$(error The reference step takes no include folders: $(RTL_INCLUDE_DIRS)))
	rm -rf $(1)
	mkdir -p $(1)/inputs
	@echo "Equivalence: reference from $(words $(RTL_FILES)) RTL files and $(words $(EQUIVALENCE_LIBS)) libraries"
	@$(SYNTH_EXE) ref --top caqueta_dsp $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	  --findings $(1)/inputs/ref.findings -o $(1)/inputs/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	@echo "Equivalence: reference findings other than names"
	@grep -v -E "^(wire|memory|module|file|box) " $(1)/inputs/ref.findings | sed 's/^/  /'
	cp -r $(SYNTH_DIR)/stages $(1)/inputs/stages
	@printf '%s\n' $(EQUIVALENCE_JOB) > $(1)/job.yaml
endef

.PHONY: equivalence equivalence-bad

# Placed netlist
$(PLACED_VERILOG): $(PLACED_DEF)
	$(ORFS_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/write_verilog.tcl RUN_LOG_NAME_STEM=3_write_verilog \
	  EXPORT_STAGE=3_place EXPORT_VERILOG=$@

equivalence: $(PLACED_VERILOG)
	@echo "Equivalence: $(PLACED_VERILOG) against the RTL, with scan_en at 0, log in $(EQUIVALENCE_DIR)"
	$(call equivalence_inputs,$(EQUIVALENCE_DIR))
	python3 $(PROJECT_ROOT)/scripts/remove_ports.py --port scan_out $(PLACED_VERILOG) $(EQUIVALENCE_DIR)/inputs/placed.v
	cd -P $(EQUIVALENCE_DIR) && $(EQUIVALENCE_EXE) --config job.yaml

# The check must fail on a netlist whose buffer of e_data[0] is an inverter
FLIP_GATE := $(PROJECT_ROOT)/tests/cases/equivalence/flip_gate.py

equivalence-bad: $(PLACED_VERILOG)
	@echo "equivalence-bad: running the check on a netlist with one gate flipped, which must fail"
	$(call equivalence_inputs,$(EQUIVALENCE_BAD_DIR))
	python3 $(PROJECT_ROOT)/scripts/remove_ports.py --port scan_out $(PLACED_VERILOG) $(EQUIVALENCE_BAD_DIR)/placed.v
	python3 $(FLIP_GATE) $(EQUIVALENCE_BAD_DIR)/placed.v $(EQUIVALENCE_BAD_DIR)/inputs/placed.v
	@cd -P $(EQUIVALENCE_BAD_DIR) && { $(EQUIVALENCE_EXE) --config job.yaml > result.txt 2>&1; status=$$?; \
	cat result.txt; \
	if [ $$status -eq 1 ] && grep -q "Found difference for PO: e_data\[0\]" result.txt; then \
	  echo "equivalence-bad: the check found the flipped gate at e_data[0], as it must"; \
	else \
	  echo "equivalence-bad: the check did not report e_data[0] as different (exit $$status)"; exit 1; \
	fi; }

# Equivalence of the reset bypass with the frozen RTL
# The bypass moved from caqueta_dsp.sv into caq_reset_sync as library cells. The frozen lines stand in a
# module of the same ports, and the wrapper's netlist is proved against them with test_mode free.
RESET_BYPASS_DIR := $(FLOW_BUILD)/equivalence_reset_bypass
RESET_BYPASS_FROZEN := $(PROJECT_ROOT)/tests/cases/equivalence/reset_bypass_frozen.sv
RESET_BYPASS_SOURCES := $(addprefix $(PROJECT_ROOT)/rtl/,caq_sync.sv caq_reset_sync.sv)
RESET_BYPASS_LIBS := $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach group,AO INVBUF SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib.gz))
RESET_BYPASS_JOB := "input_paths:" \
  "  - ['inputs/frozen.v']" \
  "  - ['inputs/wrapper.v']" \
  "verilog_design1_top: 'caq_reset_sync'" \
  "verilog_design2_top: 'caq_reset_sync'" \
  "liberty_files: [$(subst $(EQUIVALENCE_SPACE),$(EQUIVALENCE_COMMA) ,$(strip $(patsubst %,'%',$(RESET_BYPASS_LIBS))))]" \
  "mode: replace" \
  "coarse_cells: true" \
  "control_rule: on" \
  "clock: ['clk']" \
  "report_json: report.json" \
  "log_file: eqcheck.log"

# Reference of the frozen lines, wrapper netlist and job
define reset_bypass_inputs
	rm -rf $(1)
	mkdir -p $(1)/inputs
	$(SYNTH_EXE) ref --top caq_reset_sync $(addprefix --lib ,$(RESET_BYPASS_LIBS)) -o $(1)/inputs/frozen.v \
	  $(PROJECT_ROOT)/rtl/caq_sync.sv $(RESET_BYPASS_FROZEN) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	$(SYNTH_EXE) --top caq_reset_sync $(addprefix --lib ,$(RESET_BYPASS_LIBS)) -o $(1)/wrapper.v \
	  $(RESET_BYPASS_SOURCES) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@printf '%s\n' $(RESET_BYPASS_JOB) > $(1)/job.yaml
endef

.PHONY: equivalence-reset-bypass equivalence-reset-bypass-bad

equivalence-reset-bypass:
	@echo "Equivalence: caq_reset_sync against the frozen reset bypass, log in $(RESET_BYPASS_DIR)"
	$(call reset_bypass_inputs,$(RESET_BYPASS_DIR))
	cp $(RESET_BYPASS_DIR)/wrapper.v $(RESET_BYPASS_DIR)/inputs/wrapper.v
	cd -P $(RESET_BYPASS_DIR) && $(EQUIVALENCE_EXE) --config job.yaml

# The check must fail on a wrapper whose bypass reads the first synchronizer stage
equivalence-reset-bypass-bad:
	@echo "equivalence-reset-bypass-bad: running the check on a one-stage synchronizer, which must fail"
	$(call reset_bypass_inputs,$(RESET_BYPASS_DIR)_bad)
	python3 $(PROJECT_ROOT)/tests/cases/equivalence/one_stage.py $(RESET_BYPASS_DIR)_bad/wrapper.v \
	  $(RESET_BYPASS_DIR)_bad/inputs/wrapper.v
	@cd -P $(RESET_BYPASS_DIR)_bad && { $(EQUIVALENCE_EXE) --config job.yaml > result.txt 2>&1; status=$$?; \
	tail -3 result.txt; \
	if [ $$status -eq 1 ] && grep -q "Found difference for PO: reset_source" result.txt; then \
	  echo "equivalence-reset-bypass-bad: the check found the missing stage at reset_source, as it must"; \
	else \
	  echo "equivalence-reset-bypass-bad: the check did not report reset_source as different (exit $$status)"; exit 1; \
	fi; }

# Project sign-off scripts on the simulator: unknown outputs after reset, idle power
CHECK_FINAL_DIR := $(FLOW_BUILD)/final
CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_SRAMS := fakeram_256x64 fakeram7_128x64 fakeram7_256x32
CHECK_LEFS := $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(CHECK_SRAMS),$(CHECK_LEF_DIR)/$(macro).lef)
check_cell_libs = $(sort $(wildcard $(foreach vt,L R SL,$(CHECK_LIB_DIR)/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_2*.lib*)))
check_libs = $(call check_cell_libs,$(1)) $(foreach macro,$(CHECK_SRAMS),$(CHECK_LIB_DIR)/$(macro).lib)
CHECK_NETLIST ?= $(CHECK_FINAL_DIR)/caqueta_dsp.v
CHECK_SPEF ?= $(CHECK_FINAL_DIR)/caqueta_dsp.spef
CHECK_DESIGN_ARGS ?=

RESET_X_SIM = poppy sim --top reset_x_tb --seed 1 -f {files}
# The netlist starts from a random state, because registers without a reset would stay unknown in four states.
POWER_SIM = poppy sim --top power_window_tb --seed 1 --two-state=random:1 --two-state-module caqueta_dsp \
  --threads 4 -f {files}

# Run a check, keep its log, and pass only on its PASS line
# $(1) check name, $(2) command
define run_check
	@mkdir -p $(CHECKS_BUILD)
	@echo "$(1): log in $(CHECKS_BUILD)/$(1).log"
	@$(2) 2>&1 | tee $(CHECKS_BUILD)/$(1).log | grep --line-buffered -E "^($(1)|PASS|FAIL)"; status=$${PIPESTATUS[0]}; \
	grep -q "^PASS $(1):" $(CHECKS_BUILD)/$(1).log && [ $$status -eq 0 ]
endef

# Run a check on its bad input, which must end in the expected FAIL line
# $(1) check name, $(2) command, $(3) pattern of the FAIL line
define expect_failure
	@mkdir -p $(CHECKS_BUILD)
	@echo "$(1)-bad: running the check on its bad input, which must fail"
	@$(2) 2>&1 | tee $(CHECKS_BUILD)/$(1)-bad.log | grep --line-buffered -E "^($(1)|PASS|FAIL)"; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] && grep -q "^FAIL $(1): .*$(3)" $(CHECKS_BUILD)/$(1)-bad.log; then \
	  echo "$(1)-bad: the check failed on its bad input, as it must"; \
	else \
	  echo "$(1)-bad: the check did not fail as it must (exit $$status)"; exit 1; \
	fi
endef

.PHONY: reset-x reset-x-bad idle-power idle-power-bad

reset-x:
	$(call run_check,reset-x,python3 $(PROJECT_ROOT)/scripts/reset_x.py --simulator '$(RESET_X_SIM)' \
	  --root $(PROJECT_ROOT) $(CHECK_DESIGN_ARGS) --out $(CHECKS_BUILD)/reset-x)

# The RTL with the sample counter's reset removed must show an unknown status word
reset-x-bad:
	$(call expect_failure,reset-x,python3 $(PROJECT_ROOT)/scripts/reset_x.py --simulator '$(RESET_X_SIM)' \
	  --root $(PROJECT_ROOT) --out $(CHECKS_BUILD)/reset-x-bad \
	  --patch $(PROJECT_ROOT)/tests/cases/reset_x/sample_count_without_reset.patch,e_data [0-9]* times)

# Bench entries on the RTL with probes on the half-file owners
OWNER_SIM = poppy sim --top owner_check_tb --seed 1 --threads 4 -f {files}
OWNER_CHECKS = python3 $(PROJECT_ROOT)/scripts/owner_checks.py --simulator '$(OWNER_SIM)' --root $(PROJECT_ROOT)

.PHONY: owner-checks owner-checks-bad

owner-checks:
	$(call run_check,owner-checks,$(OWNER_CHECKS) --out $(CHECKS_BUILD)/owner-checks)

# The RTL whose SWAP does not wait for the store before it must show a store read of a half file it handed over
owner-checks-bad:
	$(call expect_failure,owner-checks,$(OWNER_CHECKS) --out $(CHECKS_BUILD)/owner-checks-bad --only handshake \
	  --patch $(PROJECT_ROOT)/tests/cases/owner_checks/swap_without_store_wait.patch,store read of row 24)

# Idle-power run, with an absolute bound on the idle window when IDLE_LIMIT_MW is set
IDLE_LIMIT_MW ?=
# The power analysis takes the clock's rate from the SDC, so a release at another clock names its own SDC.
IDLE_POWER_SDC ?= constraints/func.sdc
IDLE_POWER = python3 $(PROJECT_ROOT)/scripts/idle_power.py --simulator '$(POWER_SIM)' --netlist $(CHECK_NETLIST) \
  --spef '$(CHECK_SPEF)' --cells $(CHECK_CELLS) --liberty $(call check_libs,TT) --root $(PROJECT_ROOT) \
  --sdc $(IDLE_POWER_SDC) $(CHECK_DESIGN_ARGS) $(if $(IDLE_LIMIT_MW),--idle-limit-mw $(IDLE_LIMIT_MW))

idle-power: $(CHECK_CELLS)
	$(call run_check,idle-power,$(IDLE_POWER) --out $(CHECKS_BUILD)/idle-power)

# Windows that put the idle window over the load window must fail
idle-power-bad: $(CHECK_CELLS)
	$(call expect_failure,idle-power,$(IDLE_POWER) --out $(CHECKS_BUILD)/idle-power-bad \
	  --windows $(PROJECT_ROOT)/tests/cases/idle_power/idle_during_load.txt,idle .* mW against)

# A netlist over the idle bound must fail with a line that names the bound
idle-power-bound-bad: $(CHECK_CELLS)
	$(if $(IDLE_LIMIT_MW),,$(error idle-power-bound-bad needs IDLE_LIMIT_MW))
	$(call expect_failure,idle-power,$(IDLE_POWER) --out $(CHECKS_BUILD)/idle-power-bound-bad,above the idle bound of)

# Standard-cell power of a sign-off run by group and unit, held to the run's own figures
POWER_BREAKDOWN = python3 $(PROJECT_ROOT)/scripts/power_breakdown.py
POWER_BREAKDOWN_RUN ?= $(PROJECT_ROOT)/build/signoff/eco
POWER_BREAKDOWN_BAD = $(CHECKS_BUILD)/power-breakdown-bad

.PHONY: idle-power-bound-bad power-breakdown power-breakdown-bad

power-breakdown:
	$(call run_check,power-breakdown,$(POWER_BREAKDOWN) --signoff $(POWER_BREAKDOWN_RUN))

# The run's instance table without lane 0's datapath must fall short of its report
power-breakdown-bad:
	@mkdir -p $(POWER_BREAKDOWN_BAD)/power
	@cp $(POWER_BREAKDOWN_RUN)/report.json $(POWER_BREAKDOWN_BAD)/
	@cp $(POWER_BREAKDOWN_RUN)/power/clocks.log $(POWER_BREAKDOWN_BAD)/power/
	@grep -v '^g_lane\[0\]\.u_lane\.' $(POWER_BREAKDOWN_RUN)/power/instances.tsv > $(POWER_BREAKDOWN_BAD)/power/instances.tsv
	$(call expect_failure,power-breakdown,$(POWER_BREAKDOWN) --signoff $(POWER_BREAKDOWN_BAD),standard cells .* against)

# Release 1.4 baseline: power of releases 1.1 and 1.3 by group and unit, gate duty, and the idle bound
# Release 1.1 runs at 800 MHz and release 1.3 at 1 GHz, each from its own tree's description. The power analysis
# takes the toggle rate of the clock tree from the SDC's clock, not from the trace, so release 1.3 needs its own SDC.
# The idle-power runs write an instance table beside each window's trace, which the breakdown reads with the
# window's report.
LP_POWER_BUILD := $(PROJECT_ROOT)/build/lp-power
LP_IDLE_LIMIT_MW := 0.45
LP_RELEASE_1.1 = CHECK_FINAL_DIR=$(ECO_FINAL_DIR) CHECKS_BUILD=$(LP_POWER_BUILD)/release-1.1 \
  CHECK_DESIGN_ARGS='--design $(ECO_TREE)/design.json --config $(ECO_CONFIG)'
LP_RELEASE_1.3 = CHECK_FINAL_DIR=$(GRADE_ECO_BUILD)/final CHECKS_BUILD=$(LP_POWER_BUILD)/release-1.3 \
  CHECK_DESIGN_ARGS='--design $(GRADE_ECO_TREE)/design.json --config $(GRADE_ECO_CONFIG)' \
  IDLE_POWER_SDC=constraints/grade_func.sdc
GATE_DUTY = python3 $(PROJECT_ROOT)/scripts/gate_duty.py --simulator '$(POWER_SIM)' --cells $(CHECK_CELLS) \
  --root $(PROJECT_ROOT)

.PHONY: lp-baseline-power lp-baseline-idle lp-idle-bound-bad lp-gate-duty lp-gate-duty-1.1 lp-gate-duty-1.3 \
  lp-gate-duty-bad lp-gate-duty-window-bad

lp-baseline-power: lp-baseline-idle lp-gate-duty
	$(MAKE) --no-print-directory power-breakdown CHECKS_BUILD=$(LP_POWER_BUILD)/release-1.1 \
	  POWER_BREAKDOWN_RUN=$(PROJECT_ROOT)/build/signoff/eco
	$(MAKE) --no-print-directory power-breakdown CHECKS_BUILD=$(LP_POWER_BUILD)/release-1.3 \
	  POWER_BREAKDOWN_RUN=$(PROJECT_ROOT)/build/signoff/grade-eco

# Idle window of both releases by unit
lp-baseline-idle:
	POWER_INSTANCE_TABLE=1 $(MAKE) --no-print-directory idle-power $(LP_RELEASE_1.1)
	POWER_INSTANCE_TABLE=1 $(MAKE) --no-print-directory idle-power $(LP_RELEASE_1.3)
	@for release in 1.1 1.3; do \
	  window=$(LP_POWER_BUILD)/release-$$release/idle-power; \
	  $(POWER_BREAKDOWN) --table $$window/idle_instances.tsv --report $$window/idle_power.log \
	    > $(LP_POWER_BUILD)/release-$$release/idle-breakdown.txt || { cat $(LP_POWER_BUILD)/release-$$release/idle-breakdown.txt; exit 1; }; \
	  grep -E "^(PASS|FAIL) " $(LP_POWER_BUILD)/release-$$release/idle-breakdown.txt; \
	done

# Release 1.1's netlist, 0.949 mW in idle, must fail release 1.4's idle bound
lp-idle-bound-bad:
	$(MAKE) --no-print-directory idle-power-bound-bad $(LP_RELEASE_1.1) IDLE_LIMIT_MW=$(LP_IDLE_LIMIT_MW)

# Enable duty of every clock gate against the cycles in which its registers take a new value
lp-gate-duty: lp-gate-duty-1.1 lp-gate-duty-1.3

lp-gate-duty-1.1 lp-gate-duty-bad: override CHECKS_BUILD = $(LP_POWER_BUILD)/release-1.1
lp-gate-duty-window-bad: override CHECKS_BUILD = $(LP_POWER_BUILD)/release-1.1/window
lp-gate-duty-1.3: override CHECKS_BUILD = $(LP_POWER_BUILD)/release-1.3

lp-gate-duty-1.1: $(CHECK_CELLS)
	$(call run_check,gate-duty,$(GATE_DUTY) --netlist $(ECO_FINAL_DIR)/caqueta_dsp.v \
	  --activity $(PROJECT_ROOT)/build/signoff/eco/activity/activity.tcl \
	  --design $(ECO_TREE)/design.json --config $(ECO_CONFIG) --out $(CHECKS_BUILD)/gate-duty)

lp-gate-duty-1.3: $(CHECK_CELLS)
	$(call run_check,gate-duty,$(GATE_DUTY) --netlist $(GRADE_ECO_BUILD)/final/caqueta_dsp.v \
	  --activity $(PROJECT_ROOT)/build/signoff/grade-eco/activity/activity.tcl \
	  --design $(GRADE_ECO_TREE)/design.json --config $(GRADE_ECO_CONFIG) --out $(CHECKS_BUILD)/gate-duty)

# Release 1.3's netlist read against release 1.1's trace must fail on the nets that the trace lacks
lp-gate-duty-bad: $(CHECK_CELLS)
	$(call expect_failure,gate-duty,$(GATE_DUTY) --netlist $(GRADE_ECO_BUILD)/final/caqueta_dsp.v \
	  --activity $(PROJECT_ROOT)/build/signoff/grade-eco/activity/activity.tcl \
	  --design $(GRADE_ECO_TREE)/design.json --config $(GRADE_ECO_CONFIG) \
	  --trace $(CHECKS_BUILD)/gate-duty/whole.vcd --out $(CHECKS_BUILD)/gate-duty-bad,nets are not in the trace)

# The idle window's trace of lp-baseline-idle in place of the whole run must fail against the sign-off's enable duty
lp-gate-duty-window-bad: $(CHECK_CELLS)
	$(call expect_failure,gate-duty,$(GATE_DUTY) --netlist $(ECO_FINAL_DIR)/caqueta_dsp.v \
	  --activity $(PROJECT_ROOT)/build/signoff/eco/activity/activity.tcl \
	  --design $(ECO_TREE)/design.json --config $(ECO_CONFIG) \
	  --trace $(LP_POWER_BUILD)/release-1.1/idle-power/idle.vcd --out $(CHECKS_BUILD)/gate-duty-bad,the trace is not the sign-off)

# Tools that the build and the checks call
REQUIRED_TOOLS := $(SYNTH_EXE) $(PNR_EXE) poppy $(EQUIVALENCE_EXE) signoff openroad yosys verilator python3

.PHONY: tools-check

tools-check:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is missing"; exit 1; }; \
	done
	@echo "tools-check: all $(words $(REQUIRED_TOOLS)) tools found"
	@test -n "$(FLOW_HOME)" || { echo "tools-check: FLOW_HOME is not set"; exit 1; }
	@test -d "$(FLOW_HOME)/platforms/asap7/lib/NLDM" || { echo "tools-check: no asap7 platform under FLOW_HOME ($(FLOW_HOME))"; exit 1; }
	@echo "tools-check: asap7 platform found under $(FLOW_HOME)"

# Release 1.1: broadcast packets, as a functional ECO on the routed database of release 1.0
# The patched RTL is synthesized as the equivalence reference. Its netlist takes the release's scan links,
# and the router changes the routed database until its registers and ports get that netlist's signals.
# The timing ECO stage and the final steps then run on the result in a flow folder of their own.
ECO_BUILD := $(PROJECT_ROOT)/build/eco
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/caqueta_dsp.v
ECO_TARGET_NETLIST := $(ECO_BUILD)/target.v
ECO_FLOW := $(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_FLOW)/results/asap7/caqueta_dsp/base
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/caqueta_dsp/base
ECO_LOGS := $(ECO_FLOW)/logs/asap7/caqueta_dsp/base
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/caqueta_dsp.def
# The patch lengthens the header decode on the west ports' paths to the east output flops, so the ECO
# script recovers setup to a margin by threshold swaps before the timing ECO stage.
ECO_SETUP_MARGIN ?= 25
ECO_LAYOUT_INPUTS := $(PROJECT_ROOT)/eco/broadcast.tcl $(PROJECT_ROOT)/tools/eco_hooks.tcl $(FINAL_INPUTS) $(ECO_INPUTS)
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/$(ECO_TREE)/design.json)
ECO_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_FLOW) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) CAQ_NETLIST=$(ECO_SYNTH_NETLIST) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ*'

.PHONY: eco-synth eco-layout

# Synthesis of the patched RTL
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_BUILD)/stamps/synth.sha: eco-tree FORCE
	$(call update_stamp,$@,$(addprefix $(PROJECT_ROOT)/,$(ECO_RTL_FILES)) $(SYNTH_SCRIPT) $(BLOCK_SDC),$(shell $(SYNTH_EXE) --version))

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/stamps/synth.sha
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "ECO synthesis: patched RTL, log in $(ECO_SYNTH_DIR)/synth.log"
	cd $(PROJECT_ROOT) && $(SYNTH_EXE) $(SYNTH_SCRIPT) $(ECO_SYNTH_DIR) $(FLOW_THREADS) $(ECO_RTL_FILES) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(ECO_SYNTH_DIR)/synth.log

# Target netlist: the patched netlist with the scan links of the routed release
$(ECO_TARGET_NETLIST): $(ECO_SYNTH_NETLIST) $(FINAL_DEF) $(PROJECT_ROOT)/eco/target_netlist.py
	python3 $(PROJECT_ROOT)/eco/target_netlist.py --routed $(FINAL_DIR)/caqueta_dsp.v \
	  --synthesized $(ECO_SYNTH_NETLIST) --out $@

# Functional ECO, timing ECO, final report and GDS
eco-layout: $(ECO_FINAL_DEF)

$(ECO_BUILD)/stamps/layout.sha: $(FLOW_STAMPS)/final.sha $(ECO_TARGET_NETLIST) FORCE
	$(call update_stamp,$@,$(FLOW_STAMPS)/final.sha $(ECO_TARGET_NETLIST) $(ECO_LAYOUT_INPUTS),$(ECO_HOLD_ARGS) $(ECO_SETUP_MARGIN))

$(ECO_FINAL_DEF): $(ECO_BUILD)/stamps/layout.sha
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	@echo "ECO: broadcast patch on the routed release, log in $(ECO_LOGS)/5_3_broadcast.log"
	$(ECO_ORFS_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/broadcast.tcl RUN_LOG_NAME_STEM=5_3_broadcast \
	  ECO_HOOKS=$(PROJECT_ROOT)/tools/eco_hooks.tcl ECO_TARGET_NETLIST=$(ECO_TARGET_NETLIST) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	@cat $(ECO_REPORTS)/5_3_broadcast_summary.txt
	@echo "ECO: timing repair, log in $(ECO_LOGS)/5_4_eco.log"
	$(ECO_ORFS_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)'
	@cat $(ECO_REPORTS)/5_4_eco_summary.txt
	cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS_MAKE) do-finish
	$(ECO_ORFS_MAKE) do-gds
	@mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/caqueta_dsp.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/caqueta_dsp.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL_DIR)/caqueta_dsp.sdc
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL_DIR)/caqueta_dsp.spef
	cp $(ECO_RESULTS)/6_final.def $@
	@cat $(ECO_REPORTS)/6_final_summary.txt

# Release 1.1: row bench of four instances, loaded and started by broadcast packets on the first west edge
ECO_ROW_SIM = poppy sim --top caqueta_dsp_row_tb --seed 1 -f
ECO_ROW_FROZEN_TREE := build/eco-row/frozen
ECO_ROW_MISSED := broadcast .* left instance [0-9] 0 times

# File list of a tree, relative to the project root: RTL, macro and cell models, row bench
# $(1) tree folder
define eco_row_files
	@cd $(PROJECT_ROOT) && { python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(1)/design.json && ls $(1)/models/*.sv && printf '%s\n' $(addprefix $(1)/tests/,icg_cell.sv reset_cells.sv \
	  caqueta_dsp_row_tb.sv); } > $(1)/row_bench.f
endef

.PHONY: eco-row-bench eco-row-bench-frozen

eco-row-bench: eco-tree
	$(call eco_row_files,$(ECO_TREE))
	$(call run_check,row-bench,cd $(PROJECT_ROOT) && $(ECO_ROW_SIM) $(ECO_TREE)/row_bench.f)

# The frozen RTL with only the bench patch must lose the broadcast packets in the row
eco-row-bench-frozen:
	cd $(PROJECT_ROOT) && python3 eco/make_tree.py --tree $(ECO_ROW_FROZEN_TREE) --patches eco/02_bench.patch
	$(call eco_row_files,$(ECO_ROW_FROZEN_TREE))
	$(call expect_failure,row-bench,cd $(PROJECT_ROOT) && $(ECO_ROW_SIM) $(ECO_ROW_FROZEN_TREE)/row_bench.f,$(ECO_ROW_MISSED))

# Release 1.3: broadcast mask, as a metal-only ECO on release 1.2's routed database
# The ECO script reads release 1.2's routed database, fill included, and writes the fill stage's result, so
# that only the final report and the GDS merge follow. The resynthesized release 1.3 RTL is the netlist that
# sign-off's equivalence check compares with.
GRADE_ECO_DIR = $(PROJECT_ROOT)/build/grade-eco
GRADE_ECO_FLOW = $(GRADE_ECO_DIR)/orfs
GRADE_ECO_RESULTS = $(GRADE_ECO_FLOW)/results/asap7/caqueta_dsp/base
GRADE_ECO_REPORTS = $(GRADE_ECO_FLOW)/reports/asap7/caqueta_dsp/base
GRADE_ECO_LOGS = $(GRADE_ECO_FLOW)/logs/asap7/caqueta_dsp/base
GRADE_ECO_SYNTH_NETLIST = $(GRADE_ECO_DIR)/synth/caqueta_dsp.v
GRADE_ECO_FINAL_DIR = $(GRADE_ECO_DIR)/final
GRADE_ECO_FINAL_DEF = $(GRADE_ECO_FINAL_DIR)/caqueta_dsp.def
GRADE_ECO_SPARES = $(GRADE_ECO_DIR)/spares_used.txt
GRADE_RELEASE_RESULTS = $(PROJECT_ROOT)/build/grade/orfs/results/asap7/caqueta_dsp/base
GRADE_ECO_LAYOUT_INPUTS = $(PROJECT_ROOT)/eco/broadcast_mask.tcl $(PROJECT_ROOT)/flow/grade.mk $(FINAL_INPUTS)
GRADE_ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(GRADE_ECO_DIR)/tree/design.json)
GRADE_ECO_SDC = $(PROJECT_ROOT)/constraints/grade_func.sdc $(PROJECT_ROOT)/constraints/shift.sdc
GRADE_ECO_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/grade.mk WORK_HOME=$(GRADE_ECO_FLOW) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) CAQ_NETLIST=$(GRADE_ECO_SYNTH_NETLIST) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ*'

.PHONY: grade-eco-synth grade-eco-layout

# Synthesis of the release 1.3 RTL at the grade's clock
grade-eco-synth: $(GRADE_ECO_SYNTH_NETLIST)

$(GRADE_ECO_DIR)/stamps/synth.sha: FORCE
	$(call update_stamp,$@,$(addprefix $(PROJECT_ROOT)/,$(GRADE_ECO_RTL_FILES)) $(SYNTH_SCRIPT) $(GRADE_ECO_SDC),$(shell $(SYNTH_EXE) --version))

$(GRADE_ECO_SYNTH_NETLIST): $(GRADE_ECO_DIR)/stamps/synth.sha
	@mkdir -p $(dir $@)
	@echo "Release 1.3 synthesis: log in $(dir $@)synth.log"
	cd $(PROJECT_ROOT) && SYNTH_SDC=$(firstword $(GRADE_ECO_SDC)) \
	  $(SYNTH_EXE) $(SYNTH_SCRIPT) $(dir $@) $(FLOW_THREADS) $(GRADE_ECO_RTL_FILES) \
	  > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(dir $@)synth.log

# Metal-only ECO, final report and GDS
grade-eco-layout: $(GRADE_ECO_FINAL_DEF)

$(GRADE_ECO_DIR)/stamps/layout.sha: FORCE
	$(call update_stamp,$@,$(PROJECT_ROOT)/build/grade/stamps/final.sha $(GRADE_ECO_LAYOUT_INPUTS),$(FLOW_THREADS))

$(GRADE_ECO_FINAL_DEF): $(GRADE_ECO_DIR)/stamps/layout.sha
	rm -rf $(GRADE_ECO_FLOW) $(GRADE_ECO_FINAL_DIR) $(GRADE_ECO_SPARES)
	mkdir -p $(GRADE_ECO_RESULTS)
	cp $(GRADE_RELEASE_RESULTS)/5_route.odb $(GRADE_RELEASE_RESULTS)/5_route.sdc $(GRADE_ECO_RESULTS)/
	@echo "Release 1.3 ECO: broadcast mask on release 1.2's routed database, log in $(GRADE_ECO_LOGS)/6_0_broadcast_mask.log"
	$(GRADE_ECO_ORFS_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/broadcast_mask.tcl RUN_LOG_NAME_STEM=6_0_broadcast_mask \
	  ECO_SPARES_FILE=$(GRADE_ECO_SPARES)
	@cat $(GRADE_ECO_REPORTS)/6_0_broadcast_mask_summary.txt
	$(GRADE_ECO_ORFS_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(GRADE_ECO_ORFS_MAKE) do-gds
	@mkdir -p $(GRADE_ECO_FINAL_DIR)
	cp $(GRADE_ECO_RESULTS)/6_final.gds $(GRADE_ECO_FINAL_DIR)/caqueta_dsp.gds
	cp $(GRADE_ECO_RESULTS)/6_final.v $(GRADE_ECO_FINAL_DIR)/caqueta_dsp.v
	cp $(GRADE_ECO_RESULTS)/6_final.sdc $(GRADE_ECO_FINAL_DIR)/caqueta_dsp.sdc
	cp $(GRADE_ECO_RESULTS)/6_final.spef $(GRADE_ECO_FINAL_DIR)/caqueta_dsp.spef
	cp $(GRADE_ECO_RESULTS)/6_final.def $@
	@cat $(GRADE_ECO_REPORTS)/6_final_summary.txt

# Release 1.3: row bench with the second instance ignoring broadcast packets
GRADE_ECO_ROW_SIM = poppy sim --top caqueta_dsp_mask_row_tb --seed 1 -f
GRADE_ECO_ROW_FROZEN_TREE := build/grade-eco-row/frozen
GRADE_ECO_ROW_MISSED := status reply of chain 15 shows BCAST_IGNORE 0

# Mutants of the lines that the release 1.3 RTL patch adds, each run on the mask bench
MASK_MUTANT_SIM = poppy sim --top caqueta_dsp_mask_tb --seed 1 --threads 1 -f {files}
MASK_MUTANTS = python3 $(PROJECT_ROOT)/scripts/mask_mutants.py --simulator '$(MASK_MUTANT_SIM)' --root $(PROJECT_ROOT) \
  --tree $(GRADE_ECO_TREE) --patch eco/release_1.3_rtl.patch --config $(GRADE_ECO_CONFIG) --jobs 4
MASK_MUTANTS_BAD_CASE := tests/cases/mask_mutants/mask_without_addressed_forwarded.hex
MASK_MUTANTS_MISSED := head_here stuck at 1

# File list of a tree for the masked row bench
# $(1) tree folder
define grade_eco_row_files
	@cd $(PROJECT_ROOT) && { python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(1)/design.json && ls $(1)/models/*.sv && printf '%s\n' $(addprefix $(1)/tests/,icg_cell.sv reset_cells.sv \
	  caqueta_dsp_mask_row_tb.sv); } > $(1)/mask_row_bench.f
endef

.PHONY: grade-eco-row-bench grade-eco-row-bench-frozen grade-eco-mutants grade-eco-mutants-bad

grade-eco-row-bench grade-eco-row-bench-frozen grade-eco-mutants grade-eco-mutants-bad: \
  override CHECKS_BUILD = $(GRADE_ECO_BUILD)/checks

grade-eco-row-bench: grade-eco-tree
	$(call grade_eco_row_files,$(GRADE_ECO_TREE))
	$(call run_check,mask-row-bench,cd $(PROJECT_ROOT) && $(GRADE_ECO_ROW_SIM) $(GRADE_ECO_TREE)/mask_row_bench.f)

# Release 1.2's RTL with the release 1.3 bench must apply the broadcast packets in the second instance
grade-eco-row-bench-frozen:
	cd $(PROJECT_ROOT) && python3 eco/make_tree.py --tree $(GRADE_ECO_ROW_FROZEN_TREE) \
	  --patches $(ECO_PATCHES) eco/release_1.3_bench.patch --period-ns 1.0
	$(call grade_eco_row_files,$(GRADE_ECO_ROW_FROZEN_TREE))
	$(call expect_failure,mask-row-bench,cd $(PROJECT_ROOT) && $(GRADE_ECO_ROW_SIM) \
	  $(GRADE_ECO_ROW_FROZEN_TREE)/mask_row_bench.f,$(GRADE_ECO_ROW_MISSED))

grade-eco-mutants: grade-eco-tree
	$(call run_check,mask-mutants,$(MASK_MUTANTS) --out $(CHECKS_BUILD)/mask-mutants)

# The mask case without its addressed and forwarded packets lets a header of another chain be applied
grade-eco-mutants-bad: grade-eco-tree
	$(call expect_failure,mask-mutants,$(MASK_MUTANTS) --out $(CHECKS_BUILD)/mask-mutants-bad \
	  --case $(MASK_MUTANTS_BAD_CASE),$(MASK_MUTANTS_MISSED))

# Mask cases of the mask bench, on the RTL of a tree or on a netlist with the cell and macro models
# The netlist starts from a random state, as in the idle-power run, because registers without a reset would
# stay unknown in four states.
MASK_SIM = poppy sim --top caqueta_dsp_mask_tb --seed 1 --threads 4 -f
MASK_GATE_SIM = poppy sim --top caqueta_dsp_mask_tb --seed 1 --two-state=random:1 --two-state-module caqueta_dsp \
  --threads 4 -f
MASK_MISSED := BENCH FAIL test=mask .*LINK set by an addressed write

# File list of the mask bench on a tree's RTL
# $(1) tree folder
define grade_eco_mask_files
	@cd $(PROJECT_ROOT) && { python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(1)/design.json && ls $(1)/models/*.sv && printf '%s\n' $(addprefix $(1)/tests/,icg_cell.sv reset_cells.sv \
	  caqueta_dsp_mask_tb.sv); } > $(1)/mask_bench.f
endef

# File list of the mask bench on a netlist
# $(1) netlist, $(2) list file
define grade_eco_mask_gate_files
	@mkdir -p $(dir $(2))
	@{ echo $(1); echo $(CHECK_CELLS); echo $(PROJECT_ROOT)/tests/icg_cell.sv; ls $(PROJECT_ROOT)/models/*.sv; \
	  echo $(PROJECT_ROOT)/$(GRADE_ECO_TREE)/tests/caqueta_dsp_mask_tb.sv; } > $(2)
endef

# Run the mask bench and pass only on its BENCH PASS line
# $(1) check name, $(2) simulator command with its file list
define mask_bench_run
	@mkdir -p $(CHECKS_BUILD)
	@echo "$(1): log in $(CHECKS_BUILD)/$(1).log"
	@cd $(PROJECT_ROOT) && $(2) +test=mask +period_ns=1.0 > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
	tail -3 $(CHECKS_BUILD)/$(1).log; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(CHECKS_BUILD)/$(1).log && ! grep -q "BENCH FAIL" $(CHECKS_BUILD)/$(1).log; then \
	  echo "PASS $(1): the mask cases passed"; \
	else \
	  echo "FAIL $(1): the mask cases did not pass (exit $$status)"; exit 1; \
	fi
endef

# Run the mask bench where it must fail, with the expected line in its log
# $(1) check name, $(2) simulator command with its file list
define mask_bench_failure
	@mkdir -p $(CHECKS_BUILD)
	@echo "$(1): running the mask cases where they must fail"
	@cd $(PROJECT_ROOT) && $(2) +test=mask +period_ns=1.0 > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -m1 -E "$(MASK_MISSED)" $(CHECKS_BUILD)/$(1).log; \
	if grep -q -E "$(MASK_MISSED)" $(CHECKS_BUILD)/$(1).log && ! grep -q "^BENCH PASS" $(CHECKS_BUILD)/$(1).log; then \
	  echo "$(1): the mask cases failed, as they must"; \
	else \
	  echo "$(1): the mask cases did not fail as they must (exit $$status)"; exit 1; \
	fi
endef

.PHONY: grade-eco-mask grade-eco-mask-frozen grade-eco-mask-gates grade-eco-mask-gates-frozen

grade-eco-mask grade-eco-mask-frozen grade-eco-mask-gates grade-eco-mask-gates-frozen: \
  override CHECKS_BUILD = $(GRADE_ECO_BUILD)/checks

grade-eco-mask: grade-eco-tree
	$(call grade_eco_mask_files,$(GRADE_ECO_TREE))
	$(call mask_bench_run,mask-bench,$(MASK_SIM) $(GRADE_ECO_TREE)/mask_bench.f)

# Release 1.2's RTL with the release 1.3 bench must fail the mask cases
grade-eco-mask-frozen:
	cd $(PROJECT_ROOT) && python3 eco/make_tree.py --tree $(GRADE_ECO_ROW_FROZEN_TREE) \
	  --patches $(ECO_PATCHES) eco/release_1.3_bench.patch --period-ns 1.0
	$(call grade_eco_mask_files,$(GRADE_ECO_ROW_FROZEN_TREE))
	$(call mask_bench_failure,mask-bench-frozen,$(MASK_SIM) $(GRADE_ECO_ROW_FROZEN_TREE)/mask_bench.f)

# The ECO netlist must pass the mask cases, and release 1.2's routed netlist must fail them
grade-eco-mask-gates: $(CHECK_CELLS)
	$(call grade_eco_mask_gate_files,$(GRADE_ECO_FINAL_DIR)/caqueta_dsp.v,$(CHECKS_BUILD)/mask_gates.f)
	$(call mask_bench_run,mask-gates,$(MASK_GATE_SIM) $(CHECKS_BUILD)/mask_gates.f)

grade-eco-mask-gates-frozen: $(CHECK_CELLS)
	$(call grade_eco_mask_gate_files,$(PROJECT_ROOT)/build/grade/final/caqueta_dsp.v,$(CHECKS_BUILD)/mask_gates_frozen.f)
	$(call mask_bench_failure,mask-gates-frozen,$(MASK_GATE_SIM) $(CHECKS_BUILD)/mask_gates_frozen.f)

# Release 1.4: output ports of the release 1.4 RTL against release 1.3's, cycle for cycle
# The twelve locked bench entries, the row bench, the mask bench and the masked row bench run on both trees, with
# a bound trace of every output port at each rising clock edge. The clock-gate checkers of release 1.4's bench
# patch are compiled into each run of the release 1.4 tree, so that their assertions run over every locked run.
# They print their summaries only with +lp_gate_summary, which keeps the pass line last in a sign-off bench.
LP_BEFORE_TREE := build/lp/release_1.3
LP_BEFORE_PATCHES = $(ECO_PATCHES) eco/release_1.3_rtl.patch eco/release_1.3_bench.patch
LP_CHECKERS ?= $(LP_TREE)/tests/lp_gate_checks.sv
PORT_COMPARE_SIM = poppy sim --top {top} --seed 1 --threads 1 -f {files} +lp_gate_summary
PORT_COMPARE = python3 $(PROJECT_ROOT)/scripts/port_compare.py --simulator '$(PORT_COMPARE_SIM)' --root $(PROJECT_ROOT) \
  --config $(LP_CONFIG) --before $(LP_BEFORE_TREE) --after $(LP_TREE) --jobs 4 \
  $(if $(strip $(LP_CHECKERS)),--checkers $(LP_CHECKERS))
PORT_COMPARE_BAD_CASE := tests/cases/port_compare/e_data_while_invalid.patch
PORT_COMPARE_MISSED := e_data\[0\] is [01] in release 1.4

.PHONY: lp-before-tree lp-port-compare lp-port-compare-bad

lp-port-compare lp-port-compare-bad: override CHECKS_BUILD = $(LP_BUILD)/checks

lp-before-tree:
	cd $(PROJECT_ROOT) && python3 eco/make_tree.py --tree $(LP_BEFORE_TREE) --patches $(LP_BEFORE_PATCHES) \
	  --period-ns 1.25 --flow-config flow/lp.mk --flow-sdc constraints/func.sdc

lp-port-compare: lp-tree lp-before-tree
	$(call run_check,port-compare,$(PORT_COMPARE) --out $(CHECKS_BUILD)/port-compare)

# The release 1.4 RTL with e_data[0] inverted while e_valid is low passes every bench, and must differ at that port
lp-port-compare-bad: lp-tree lp-before-tree
	$(call expect_failure,port-compare,$(PORT_COMPARE) --out $(CHECKS_BUILD)/port-compare-bad \
	  --patch $(PORT_COMPARE_BAD_CASE),$(PORT_COMPARE_MISSED))

# Release 1.4: clock-gate enables over the workload, against bounds from the reference model
# The power bench, its enables file and the clock-gate checkers reach the tree only through release 1.4's bench
# patch. The enables file is generated from the tree's model and workload case. The power bench runs the locked
# bench on the workload and counts the edges that each listed gate passes, over the run and in the idle window,
# and must fail on the RTL with the link's east enable held high.
# To change the bench or the checkers, edit them in the tree and run lp-bench-patch before any target that makes
# the tree again, since that would replace them with the patch's copies.
LP_BENCH_PATCH := eco/release_1.4_bench.patch
POWER_BOUNDS = python3 $(PROJECT_ROOT)/scripts/power_bounds.py --root $(PROJECT_ROOT) --tree $(LP_TREE)
BENCH_PATCH = python3 $(PROJECT_ROOT)/eco/bench_patch.py --root $(PROJECT_ROOT) --tree $(LP_TREE) --out $(LP_BENCH_PATCH)
POWER_BENCH_SIM = poppy sim --top caqueta_dsp_power_tb --seed 1 --threads 4 -f
POWER_BENCH_BAD_TREE := build/lp/power_intent_bad
POWER_BENCH_BAD_CASE := tests/cases/power_intent/east_enable_high.patch
POWER_BENCH_MISSED := BENCH FAIL test=workload: u_link.east_enable opened its gate

# File list of the power bench on a tree's RTL
# $(1) tree folder
define power_bench_files
	@cd $(PROJECT_ROOT) && { python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(1)/design.json && ls $(1)/models/*.sv && printf '%s\n' $(addprefix $(1)/tests/,icg_cell.sv reset_cells.sv) \
	  $(1)/tb/caqueta_dsp_tb.sv $(addprefix $(1)/tests/,caqueta_dsp_power_enables.sv caqueta_dsp_power_tb.sv); } \
	  > $(1)/power_bench.f
endef

# Run the power bench, which passes only when its last line is BENCH PASS
# $(1) check name, $(2) tree folder
define power_bench_run
	@mkdir -p $(CHECKS_BUILD)
	@echo "$(1): log in $(CHECKS_BUILD)/$(1).log"
	@cd $(PROJECT_ROOT) && $(POWER_BENCH_SIM) $(2)/power_bench.f +test=workload +period_ns=1.25 \
	  > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -E "^(enable|checked|BENCH FAIL)" $(CHECKS_BUILD)/$(1).log; \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $(CHECKS_BUILD)/$(1).log)" = "BENCH PASS" ] && \
	  ! grep -q "BENCH FAIL" $(CHECKS_BUILD)/$(1).log; then \
	  echo "PASS $(1): every clock-gate enable stayed within its bound"; \
	else \
	  echo "FAIL $(1): the power bench did not pass (exit $$status)"; exit 1; \
	fi
endef

.PHONY: lp-power-bounds lp-bench-patch lp-power-bounds-check lp-power-bench lp-power-bench-bad

lp-power-bounds lp-power-bounds-check lp-power-bench lp-power-bench-bad: override CHECKS_BUILD = $(LP_BUILD)/checks

# Write the enables file into the tree and the bench patch again, for a commit
lp-power-bounds: lp-tree
	$(POWER_BOUNDS)
	$(BENCH_PATCH)

# Write the bench patch from the tree's files as they stand
lp-bench-patch:
	$(BENCH_PATCH)

lp-power-bounds-check: lp-tree
	$(call run_check,power-bounds,$(POWER_BOUNDS) --check --patch $(LP_BENCH_PATCH))

lp-power-bench: lp-tree lp-power-bounds-check
	$(call power_bench_files,$(LP_TREE))
	$(call power_bench_run,power-bench,$(LP_TREE))

# The release 1.4 RTL with the link's east enable held high passes the locked bench, and must fail the power bench
lp-power-bench-bad: lp-power-bounds-check
	cd $(PROJECT_ROOT) && python3 eco/make_tree.py --tree $(POWER_BENCH_BAD_TREE) \
	  --patches $(LP_PATCHES) $(POWER_BENCH_BAD_CASE) --period-ns 1.25 --flow-config flow/lp.mk --flow-sdc constraints/func.sdc
	$(call power_bench_files,$(POWER_BENCH_BAD_TREE))
	@mkdir -p $(CHECKS_BUILD)
	@echo "power-bench-bad: running the power bench with the east enable held high, which must fail"
	@cd $(PROJECT_ROOT) && $(POWER_BENCH_SIM) $(POWER_BENCH_BAD_TREE)/power_bench.f +test=workload +period_ns=1.25 \
	  > $(CHECKS_BUILD)/power-bench-bad.log 2>&1; status=$$?; \
	grep -E "BENCH (PASS|FAIL)" $(CHECKS_BUILD)/power-bench-bad.log; \
	if [ $$status -ne 0 ] && grep -q "$(POWER_BENCH_MISSED)" $(CHECKS_BUILD)/power-bench-bad.log && \
	  [ "$$(tail -1 $(CHECKS_BUILD)/power-bench-bad.log)" != "BENCH PASS" ]; then \
	  echo "power-bench-bad: the power bench failed on the held enable, as it must"; \
	else \
	  echo "power-bench-bad: the power bench did not fail as it must (exit $$status)"; exit 1; \
	fi

# Leakage and internal power in the Liberty models of the views, at three corners
# The models are written with their power to LIBERTY_POWER_MODELS, which may be the views folder itself, since a
# second run replaces the power of the first. The netlist is simulated over the whole workload run of the design
# description in CHECK_DESIGN_ARGS, whose clk period must be LIBERTY_POWER_PERIOD_NS, unless LIBERTY_POWER_VCD
# names a trace of that run.
LIBERTY_POWER_VIEWS ?= $(VIEWS_DIR)
LIBERTY_POWER_NETLIST ?= $(LIBERTY_POWER_VIEWS)/caqueta_dsp.v
LIBERTY_POWER_SPEF ?= $(LIBERTY_POWER_VIEWS)/caqueta_dsp.spef
LIBERTY_POWER_PERIOD_NS ?= 1.25
LIBERTY_POWER_MODELS ?= $(CHECKS_BUILD)/liberty-power/models
LIBERTY_POWER_VCD ?=
LIBERTY_POWER = python3 scripts/liberty_power.py --netlist $(LIBERTY_POWER_NETLIST) --spef $(LIBERTY_POWER_SPEF) \
  --period-ns $(LIBERTY_POWER_PERIOD_NS) --liberty-ss $(call check_libs,SS) --liberty-tt $(call check_libs,TT) \
  --liberty-ff $(call check_libs,FF) --simulator '$(POWER_SIM)' --cells $(CHECK_CELLS) $(CHECK_DESIGN_ARGS) \
  $(if $(LIBERTY_POWER_VCD),--vcd $(LIBERTY_POWER_VCD))
LIBERTY_POWER_BAD := $(CHECKS_BUILD)/liberty-power-bad

.PHONY: liberty-power liberty-power-bad

liberty-power: $(CHECK_CELLS)
	$(call run_check,liberty-power,$(LIBERTY_POWER) --views $(LIBERTY_POWER_VIEWS) --models $(LIBERTY_POWER_MODELS) \
	  --out $(CHECKS_BUILD)/liberty-power)

# The views with the cell group cut out of the TT late model must fail before any simulation
liberty-power-bad: $(CHECK_CELLS)
	python3 tests/cases/liberty_power/remove_cell.py $(LIBERTY_POWER_VIEWS) $(LIBERTY_POWER_BAD)/views \
	  --model caqueta_dsp_tt.lib
	$(call expect_failure,liberty-power,$(LIBERTY_POWER) --views $(LIBERTY_POWER_BAD)/views \
	  --out $(LIBERTY_POWER_BAD),caqueta_dsp_tt.lib: no cell caqueta_dsp in the library group)

# Release 1.4: mutants of the lines that the release 1.4 RTL patch adds to the clock-gate enables, the clock
# demands and the clocks of the gated registers and units. Each mutant runs the power bench, and the locked bench
# with the gate checkers on its twelve entries and on the directed cases of tests/cases/enable_mutants.
ENABLE_MUTANT_SIM = poppy sim --top {top} --seed 1 --threads 1 -f {files}
ENABLE_MUTANT_CASES := enable_mutants/one_cycle_reset enable_mutants/shifter_self_select
ENABLE_MUTANTS = python3 $(PROJECT_ROOT)/scripts/enable_mutants.py --simulator '$(ENABLE_MUTANT_SIM)' \
  --root $(PROJECT_ROOT) --tree $(LP_TREE) --patch eco/release_1.4_rtl.patch --config $(LP_CONFIG) --jobs 4 \
  --cases $(ENABLE_MUTANT_CASES) $(if $(strip $(LP_CHECKERS)),--checkers $(LP_CHECKERS))
ENABLE_MUTANTS_LOOSE = python3 $(PROJECT_ROOT)/tests/cases/enable_mutants/loose_bounds.py \
  --bounds $(PROJECT_ROOT)/$(LP_TREE)/tests/caqueta_dsp_power_enables.sv
ENABLE_MUTANTS_MISSED := caq_link.sv:[0-9]*, east_enable stuck at 1)

.PHONY: lp-mutants lp-mutants-bad

lp-mutants lp-mutants-bad: override CHECKS_BUILD = $(LP_BUILD)/checks

lp-mutants: lp-tree
	$(call run_check,enable-mutants,$(ENABLE_MUTANTS) --out $(CHECKS_BUILD)/enable-mutants)

# The power bench with every bound out of reach lets the link's output stage enable stay open
lp-mutants-bad: lp-tree
	@mkdir -p $(CHECKS_BUILD)
	$(ENABLE_MUTANTS_LOOSE) --out $(CHECKS_BUILD)/loose_bounds.sv
	$(call expect_failure,enable-mutants,$(ENABLE_MUTANTS) --out $(CHECKS_BUILD)/enable-mutants-bad \
	  --power-bench $(CHECKS_BUILD)/loose_bounds.sv $(LP_TREE)/tests/caqueta_dsp_power_tb.sv,$(ENABLE_MUTANTS_MISSED))

# Release 1.5: clock-gate counts on every locked case and the directed cases, against the reference model
# The gate bench, its counts file, the directed cases of the survivors and the bench's failing case reach the tree
# only through release 1.5's bench patch. The counts file is generated from the tree's model and cases. The bench
# runs the locked bench on a case, checks that every gate with a reset term passes an edge in each cycle in which
# its unit is in reset, compares the gates that the model counts exactly, and holds the power bench's enables to
# bounds from the case's model counts.
# To change these files, edit them in the tree and run compact-bench-patch before any target that makes the tree
# again, since that would replace them with the patch's copies.
COMPACT_BENCH_PATCH := eco/release_1.5_bench.patch
COMPACT_DIRECTED := tests/cases/enable_mutants/enable_cases.py tests/cases/survivor_mutants/survivor_cases.py
COMPACT_BENCH_FILES := tests/caqueta_dsp_gate_counts.sv tests/caqueta_dsp_gate_tb.sv \
  tests/cases/survivor_mutants/survivor_cases.py tests/cases/survivor_mutants/idle_credit_clear.hex \
  tests/cases/survivor_mutants/payload_gaps.hex tests/cases/gate_bench/store_enable_without_reset.patch
GATE_COUNTS = python3 $(PROJECT_ROOT)/scripts/gate_counts.py --root $(PROJECT_ROOT) --tree $(COMPACT_TREE) \
  --directed $(COMPACT_DIRECTED)
COMPACT_PATCH_WRITER = python3 $(PROJECT_ROOT)/eco/bench_patch.py --root $(PROJECT_ROOT) --tree $(COMPACT_TREE) \
  --out $(COMPACT_BENCH_PATCH) --files $(COMPACT_BENCH_FILES)
GATE_BENCH_SIM = poppy sim --top caqueta_dsp_gate_tb --seed 1 --threads 1 -f
GATE_BENCH_CASES := test=workload test=backpressure,seed=1 test=backpressure,seed=2 test=reset test=fir_extremes \
  test=ring_laps test=contention test=mop_runs test=transfer_shapes test=packets test=arithmetic test=handshake \
  test=enable_mutants/one_cycle_reset test=enable_mutants/shifter_self_select test=survivor_mutants/idle_credit_clear \
  test=survivor_mutants/payload_gaps
GATE_BENCH_BAD_TREE := build/compact/gate_bench_bad
GATE_BENCH_BAD_CASE = $(COMPACT_TREE)/tests/cases/gate_bench/store_enable_without_reset.patch
GATE_BENCH_MISSED := BENCH FAIL test=workload: g_lane\[0\].u_lane.u_store_gate passed 0 edges in the 11 cycles of reset

# File list of the gate bench on a tree's RTL
# $(1) tree folder
define gate_bench_files
	@cd $(PROJECT_ROOT) && { python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(1)/design.json && ls $(1)/models/*.sv && printf '%s\n' $(addprefix $(1)/tests/,icg_cell.sv reset_cells.sv) \
	  $(1)/tb/caqueta_dsp_tb.sv $(addprefix $(1)/tests/,caqueta_dsp_gate_counts.sv caqueta_dsp_gate_tb.sv); } \
	  > $(1)/gate_bench.f
endef

# Run the gate bench on each case, four at a time, each passing only when its last line is BENCH PASS
# $(1) check name, $(2) tree folder, $(3) cases
define gate_bench_run
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@echo "$(1): $(words $(3)) runs, logs in $(CHECKS_BUILD)/$(1)"
	@cd $(PROJECT_ROOT) && printf '%s\n' $(3) | xargs -P 4 -I {} sh -c 'log=$(CHECKS_BUILD)/$(1)/$$(echo {} | tr "/=," "___").log; \
	  $(GATE_BENCH_SIM) $(2)/gate_bench.f $$(echo +{} | sed "s/,/ +/g") +period_ns=1.25 > $$log 2>&1; \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then echo "$(1): {} passed"; \
	  else grep "BENCH FAIL" $$log | head -3; echo "$(1): {} failed"; fi' > $(CHECKS_BUILD)/$(1).log 2>&1; \
	cat $(CHECKS_BUILD)/$(1).log; \
	if grep -q "failed$$" $(CHECKS_BUILD)/$(1).log || [ "$$(grep -c "passed$$" $(CHECKS_BUILD)/$(1).log)" != "$(words $(3))" ]; then \
	  echo "FAIL $(1): the gate bench did not pass every case"; exit 1; \
	else \
	  echo "PASS $(1): every case passed with its reset windows, exact counts and bounds"; \
	fi
endef

.PHONY: compact-gate-counts compact-bench-patch compact-gate-counts-check compact-gate-bench compact-gate-bench-bad

compact-gate-counts compact-gate-counts-check compact-gate-bench compact-gate-bench-bad: \
  override CHECKS_BUILD = $(COMPACT_BUILD)/checks

# Write the counts file into the tree and the bench patch again, for a commit
compact-gate-counts: compact-tree
	$(GATE_COUNTS)
	$(COMPACT_PATCH_WRITER)

# Write the bench patch from the tree's files as they stand
compact-bench-patch:
	$(COMPACT_PATCH_WRITER)

compact-gate-counts-check: compact-tree
	$(call run_check,gate-counts,$(GATE_COUNTS) --check)
	$(call run_check,bench-patch,$(COMPACT_PATCH_WRITER) --check)

compact-gate-bench: compact-gate-counts-check
	$(call gate_bench_files,$(COMPACT_TREE))
	$(call gate_bench_run,gate-bench,$(COMPACT_TREE),$(GATE_BENCH_CASES))

# The release 1.4 RTL whose lane store enable lost its reset term passes the locked bench and the power bench,
# and must fail the gate bench in the reset window
compact-gate-bench-bad: compact-gate-counts-check
	cd $(PROJECT_ROOT) && python3 eco/make_tree.py --tree $(GATE_BENCH_BAD_TREE) \
	  --patches $(COMPACT_PATCHES) $(GATE_BENCH_BAD_CASE) --period-ns 1.25 --flow-config flow/compact.mk \
	  --flow-sdc constraints/func.sdc
	$(call gate_bench_files,$(GATE_BENCH_BAD_TREE))
	@mkdir -p $(CHECKS_BUILD)
	@echo "gate-bench-bad: running the gate bench with the store enable's reset term left out, which must fail"
	@cd $(PROJECT_ROOT) && $(GATE_BENCH_SIM) $(GATE_BENCH_BAD_TREE)/gate_bench.f +test=workload +period_ns=1.25 \
	  > $(CHECKS_BUILD)/gate-bench-bad.log 2>&1; status=$$?; \
	grep -E "BENCH (PASS|FAIL)" $(CHECKS_BUILD)/gate-bench-bad.log | head -5; \
	if [ $$status -ne 0 ] && grep -q "$(GATE_BENCH_MISSED)" $(CHECKS_BUILD)/gate-bench-bad.log && \
	  [ "$$(tail -1 $(CHECKS_BUILD)/gate-bench-bad.log)" != "BENCH PASS" ]; then \
	  echo "gate-bench-bad: the gate bench failed on the store enable, as it must"; \
	else \
	  echo "gate-bench-bad: the gate bench did not fail as it must (exit $$status)"; exit 1; \
	fi

# Release 1.5: release 1.4's targeted draw on release 1.5's tree, with the gate bench in place of the locked bench
# The gate bench wraps the locked bench, so each of its runs is a locked run as well, and the gate checkers are
# compiled into it. COMPACT_CLOCK_CHECK names a command for the mutants that clock a register or unit from its
# gate's parent clock, run on a copy of the tree with the mutant (see scripts/enable_mutants.py --clock-check).
# By default it synthesizes the copy at four threads and checks the netlist's clocks against the RTL of the tree
# itself, which is release 1.4's, and exits with 1 where a clock differs. Give COMPACT_CLOCK_CHECK= to leave it out.
COMPACT_MUTANT_CASES := enable_mutants/one_cycle_reset enable_mutants/shifter_self_select \
  survivor_mutants/idle_credit_clear survivor_mutants/payload_gaps
COMPACT_CLOCK_CHECK ?= python3 $(PROJECT_ROOT)/scripts/gate_clocks.py --root $(PROJECT_ROOT) \
  --liberty $(GATE_CLOCKS_LIBS) --reader "$(GATE_CLOCKS_READER)" --synthesize "$(GATE_CLOCKS_SYNTH)" \
  --design $(PROJECT_ROOT)/$(COMPACT_TREE)/design.json --mutated {tree} --out {tree}/../clock-check
COMPACT_MUTANTS = python3 $(PROJECT_ROOT)/scripts/enable_mutants.py --simulator '$(ENABLE_MUTANT_SIM)' \
  --root $(PROJECT_ROOT) --tree $(COMPACT_TREE) --patch eco/release_1.4_rtl.patch --config $(LP_CONFIG) --jobs 4 \
  --cases $(COMPACT_MUTANT_CASES) --checkers $(COMPACT_TREE)/tests/lp_gate_checks.sv \
  --locked-top caqueta_dsp_gate_tb $(if $(strip $(COMPACT_CLOCK_CHECK)),--clock-check '$(COMPACT_CLOCK_CHECK)')
COMPACT_MUTANTS_BAD_ONLY := 212

.PHONY: compact-mutants compact-mutants-bad compact-clock-check

compact-mutants compact-mutants-bad: override CHECKS_BUILD = $(COMPACT_BUILD)/checks

compact-mutants: compact-gate-counts-check
	$(call run_check,enable-mutants,$(COMPACT_MUTANTS) \
	  --locked-files $(addprefix $(COMPACT_TREE)/tests/,caqueta_dsp_gate_counts.sv caqueta_dsp_gate_tb.sv) \
	  --out $(CHECKS_BUILD)/enable-mutants)

# Run the draw's clock check on one tree, by default release 1.5's own, which must pass
CLOCK_CHECK_TREE ?= $(COMPACT_TREE)

compact-clock-check: compact-tree
	@mkdir -p $(COMPACT_BUILD)/checks
	cd $(PROJECT_ROOT) && $(subst {tree},$(CLOCK_CHECK_TREE),$(COMPACT_CLOCK_CHECK)) \
	  | tee $(COMPACT_BUILD)/checks/clock-tree-check.log; exit $${PIPESTATUS[0]}

# The power bench and the gate bench with every bound out of reach let the link's output stage enable stay open
compact-mutants-bad: compact-gate-counts-check
	@mkdir -p $(CHECKS_BUILD)
	$(subst /$(LP_TREE)/,/$(COMPACT_TREE)/,$(ENABLE_MUTANTS_LOOSE)) --out $(CHECKS_BUILD)/loose_bounds.sv
	$(GATE_COUNTS) --loose $(CHECKS_BUILD)/loose_counts.sv
	$(call expect_failure,enable-mutants,$(COMPACT_MUTANTS) --only $(COMPACT_MUTANTS_BAD_ONLY) \
	  --locked-files $(CHECKS_BUILD)/loose_counts.sv $(COMPACT_TREE)/tests/caqueta_dsp_gate_tb.sv \
	  --power-bench $(CHECKS_BUILD)/loose_bounds.sv $(COMPACT_TREE)/tests/caqueta_dsp_power_tb.sv \
	  --out $(CHECKS_BUILD)/enable-mutants-bad,$(ENABLE_MUTANTS_MISSED))

# Release 1.5: proofs that the draw's survivors claimed equivalent to release 1.4's RTL are so
# Each proof compares the mutated module with the original on the same inputs and register state: every output,
# every pin of each clock gate and the next state of each register whose clock is open. A claim for every state
# is proven on the module alone with its registers cut to free inputs, in one SAT step. A claim for the states
# reachable from reset is proven over the whole block, with the registers driven by the original's own from a
# reset, by k-induction or PDR. Every proof holds scan_en and test_mode low, and an undecided proof fails.
MUTANT_PROOFS = python3 $(PROJECT_ROOT)/scripts/mutant_proofs.py --root $(PROJECT_ROOT) --tree $(COMPACT_TREE) \
  --patch eco/release_1.4_rtl.patch --jobs 2
MUTANT_PROOFS_BAD := 212:every:unit 213:reachable:top
MUTANT_PROOFS_MISSED := not proven: 212 (FAIL), 213 (FAIL)

.PHONY: compact-mutant-proofs compact-mutant-proofs-bad

compact-mutant-proofs compact-mutant-proofs-bad: override CHECKS_BUILD = $(COMPACT_BUILD)/checks

compact-mutant-proofs: compact-tree
	$(call run_check,mutant-proofs,$(MUTANT_PROOFS) --out $(CHECKS_BUILD)/mutant-proofs)

# The link's east enable stuck at 1, claimed equivalent in every state of the link, and stuck at 0, claimed
# equivalent from reset over the block, must both end in a counterexample
compact-mutant-proofs-bad: compact-tree
	$(call expect_failure,mutant-proofs,$(MUTANT_PROOFS) --claim $(MUTANT_PROOFS_BAD) \
	  --out $(CHECKS_BUILD)/mutant-proofs-bad,$(MUTANT_PROOFS_MISSED))

# Release 1.4: the clock of every flip-flop, macro and clock gate of a netlist, against the clock gates of its RTL
# The RTL is elaborated flat with the library cells and macros as boxes, and each clock pin of the netlist is
# traced back through buffers and inverters to its clock gate or port. The netlist is read through the synthesis
# tool's JSON writer. The release 1.4 netlist is synthesized into its own folder, so that the layout's stamps stay
# as they are. The sweep synthesizes each mutant of the targeted draw that clocks a gated register or a unit from
# the gate's parent clock, three at a time at four threads each, and checks its netlist against the release 1.4 RTL.
GATE_CLOCKS_BUILD := $(PROJECT_ROOT)/build/lp-synth
GATE_CLOCKS_DESIGN ?= $(PROJECT_ROOT)/$(LP_TREE)/design.json
GATE_CLOCKS_NETLIST ?= $(GATE_CLOCKS_BUILD)/synth/caqueta_dsp.v
# A routed netlist holds the spare cells, which the RTL does not name: give GATE_CLOCKS_SKIP='spare_.*'.
GATE_CLOCKS_SKIP ?=
GATE_CLOCKS_LIBS = $(call check_libs,SS)
GATE_CLOCKS_READER = $(SYNTH_EXE) json $(addprefix --lib ,$(GATE_CLOCKS_LIBS)) --top {top} -o {json} {netlist}
GATE_CLOCKS_SYNTH = $(MAKE) --no-print-directory -C $(PROJECT_ROOT) synth FLOW_BUILD={build} DESIGN_JSON={design} \
  FLOW_THREADS=4
GATE_CLOCKS = python3 $(PROJECT_ROOT)/scripts/gate_clocks.py --root $(PROJECT_ROOT) --liberty $(GATE_CLOCKS_LIBS) \
  --reader '$(GATE_CLOCKS_READER)'
GATE_CLOCKS_BAD_CASE := $(PROJECT_ROOT)/tests/cases/gate_clocks/parent_clock.py
GATE_CLOCKS_MISSED := u_link.write_data\[0\] is clocked by port clk, where the RTL clocks it by u_link.u_write_gate.u_icg
CLOCK_MUTANTS_BUILD := $(PROJECT_ROOT)/build/lp-clock-mutants

.PHONY: lp-gate-clocks-netlist lp-gate-clocks gate-clocks gate-clocks-bad compact-clock-mutants

gate-clocks gate-clocks-bad: override CHECKS_BUILD = $(GATE_CLOCKS_BUILD)/checks

lp-gate-clocks-netlist: lp-tree
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(GATE_CLOCKS_BUILD) DESIGN_JSON=$(PROJECT_ROOT)/$(LP_TREE)/design.json \
	  FLOW_THREADS=4

lp-gate-clocks: lp-gate-clocks-netlist
	$(MAKE) --no-print-directory gate-clocks

gate-clocks:
	$(call run_check,gate-clocks,$(GATE_CLOCKS) --design $(GATE_CLOCKS_DESIGN) --netlist $(GATE_CLOCKS_NETLIST) \
	  $(if $(GATE_CLOCKS_SKIP),--skip '$(GATE_CLOCKS_SKIP)') --out $(CHECKS_BUILD)/gate-clocks)

# The release 1.4 netlist with the link's first write data bit on its gate's parent clock must fail
gate-clocks-bad: lp-gate-clocks-netlist
	@mkdir -p $(CHECKS_BUILD)
	python3 $(GATE_CLOCKS_BAD_CASE) $(GATE_CLOCKS_BUILD)/synth/caqueta_dsp.v $(CHECKS_BUILD)/parent_clock.v
	$(call expect_failure,gate-clocks,$(GATE_CLOCKS) --design $(PROJECT_ROOT)/$(LP_TREE)/design.json \
	  --netlist $(CHECKS_BUILD)/parent_clock.v --out $(CHECKS_BUILD)/gate-clocks-bad,$(GATE_CLOCKS_MISSED))

compact-clock-mutants: override CHECKS_BUILD = $(CLOCK_MUTANTS_BUILD)

compact-clock-mutants: lp-tree
	$(call run_check,clock-mutants,$(GATE_CLOCKS) --mutants --tree $(LP_TREE) --patch eco/release_1.4_rtl.patch \
	  --synthesize '$(GATE_CLOCKS_SYNTH)' --jobs 3 --out $(CLOCK_MUTANTS_BUILD))

# Send completion at END on the RTL of every release: a status reply that leaves east ahead of the list's last
# result word must show the transfer queue busy, and a start while that word waits must be ignored. The trees are
# made first, each by its own target.
SEND_COMPLETE_SIM = poppy sim --top send_complete_tb --seed 1 --threads 4 -f {files}
SEND_COMPLETE = python3 $(PROJECT_ROOT)/scripts/send_complete.py --simulator '$(SEND_COMPLETE_SIM)' --root $(PROJECT_ROOT)
SEND_COMPLETE_TREES = 1.0=design.json 1.1=$(ECO_TREE)/design.json 1.2=$(GRADE_TREE)/design.json \
  1.3=$(GRADE_ECO_TREE)/design.json 1.4=$(LP_TREE)/design.json 1.5=$(COMPACT_TREE)/design.json
SEND_COMPLETE_MISSED := busy clear before the last result word
SEND_COMPLETE_HELD_MISSED := start taken while the last result word waited

.PHONY: send-complete send-complete-bad send-complete-held-bad

send-complete: eco-tree grade-tree grade-eco-tree lp-tree compact-tree
	$(call run_check,send-complete,$(SEND_COMPLETE) --design $(SEND_COMPLETE_TREES) --out $(CHECKS_BUILD)/send-complete)

# Release 1.0's RTL whose END does not wait for the result words held in the link must show an idle queue too early
send-complete-bad:
	$(call expect_failure,send-complete,$(SEND_COMPLETE) --design 1.0=design.json --out $(CHECKS_BUILD)/send-complete-bad \
	  --patch $(PROJECT_ROOT)/tests/cases/send_complete/end_without_link_wait.patch,$(SEND_COMPLETE_MISSED))

# Release 1.0's RTL that drops the flag of a result word held on e_data must take a start while that word waits.
# Its own folder keeps the log of send-complete-bad.
SEND_COMPLETE_HELD_BUILD := $(CHECKS_BUILD)/send-complete-held

send-complete-held-bad: override CHECKS_BUILD = $(SEND_COMPLETE_HELD_BUILD)

send-complete-held-bad:
	$(call expect_failure,send-complete,$(SEND_COMPLETE) --design 1.0=design.json --out $(CHECKS_BUILD)/run \
	  --patch $(PROJECT_ROOT)/tests/cases/send_complete/held_flag_lost.patch,$(SEND_COMPLETE_HELD_MISSED))
