# caqueta_dsp build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/caqueta_dsp.toml
SIGNOFF_JOBS ?= 8

# The whole runs hold their figures to runs/signoff.csv. After a change that moves them, run with
# SIGNOFF_RECORD=--record and commit the file.
SIGNOFF_RECORD ?=

include tools/tools.mk
include protocol/model.mk

.PHONY: ci function signoff

# Test command of the continuous integration
ci: function eco-function eco-row-bench eco-row-bench-frozen grade-function grade-eco-function grade-eco-mask grade-eco-mask-frozen \
  grade-eco-row-bench grade-eco-row-bench-frozen grade-eco-mutants grade-eco-mutants-bad \
  lp-function lp-power-bounds-check lp-power-bench lp-power-bench-bad lp-port-compare lp-port-compare-bad \
  owner-checks owner-checks-bad place equivalence equivalence-bad \
  equivalence-reset-bypass equivalence-reset-bypass-bad early check-floorplan check-floorplan-bad \
  compact-function compact-gate-counts-check compact-gate-bench compact-gate-bench-bad compact-mutants-bad \
  lp-gate-clocks gate-clocks-bad send-complete send-complete-bad send-complete-held-bad
	@echo "ci: every step passed"

# Release 1.1: the frozen tree with the two patches of eco/ applied, in a copy
# The patches are named, so that no later patch in the folder changes release 1.1.
ECO_TREE := build/eco/tree
ECO_PATCHES := eco/01_link_rtl.patch eco/02_bench.patch

.PHONY: eco-tree

eco-tree:
	python3 eco/make_tree.py --tree $(ECO_TREE) --patches $(ECO_PATCHES)

# Whole sign-off of the ECO configuration, then the project's own scripts on the ECO layout
# The ECO keeps the release's outline, which the frozen check holds, so the outline script reads the
# release's floorplan report.
ECO_CONFIG := signoff/caqueta_dsp_eco.toml
ECO_CHECKS = CHECK_FINAL_DIR=$(ECO_FINAL_DIR) CHECKS_BUILD=$(CURDIR)/build/eco/checks \
  CHECK_DESIGN_ARGS='--design $(ECO_TREE)/design.json --config $(ECO_CONFIG)'

.PHONY: eco eco-function eco-signoff eco-signoff-scripts

eco: eco-layout

# Lock, design description and testbench of the patched copy on RTL
eco-function: eco-tree
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco-function

eco-signoff: eco-layout
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/eco
	$(MAKE) -k eco-signoff-scripts

eco-signoff-scripts:
	$(MAKE) -k signoff-scripts $(ECO_CHECKS)

# Views of release 1.1 from the ECO layout, read back by the view checks
ECO_VIEWS = VIEWS_DIR=build/eco/views FINAL_DIR=$(ECO_FINAL_DIR) FINAL_DEF=$(ECO_FINAL_DEF) $(ECO_CHECKS)

.PHONY: eco-views

eco-views: eco-layout
	$(MAKE) views-files $(ECO_VIEWS)
	$(MAKE) -k view-checks $(ECO_VIEWS)

# Lock, design description, testbench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# Whole sign-off run on the routed design, then the project's own scripts
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/full
	$(MAKE) -k signoff-scripts

# Project sign-off scripts: what the sign-off command does not measure
CLOCK_TREE_DEF ?= $(CHECK_FINAL_DIR)/caqueta_dsp.def
CLOCK_TREE_SPEF ?= $(CHECK_SPEF)
CLOCK_TREE_SDC ?= constraints/func.sdc
SCAN_NETLIST ?= $(CHECK_NETLIST)
SLVT_DESIGN ?= $(CHECK_FINAL_DIR)/caqueta_dsp.def
OUTLINE_REPORT ?= $(FLOW_REPORTS)/outline.txt
PLACED_NETLIST := $(CHECKS_BUILD)/netlists/placed.v

.PHONY: signoff-scripts signoff-scripts-bad placed-netlist scan-shift scan-shift-bad slvt-share slvt-share-bad outline outline-bad \
  clock-tree clock-tree-bad liberty-models liberty-models-bad

signoff-scripts: reset-x scan-shift slvt-share outline clock-tree idle-power liberty-models
	@echo "signoff-scripts: every script passed"

signoff-scripts-bad: reset-x-bad scan-shift-bad slvt-share-bad outline-bad clock-tree-bad idle-power-bad liberty-models-bad \
  scan-shift-spare-bad clock-tree-spare-bad spare-cells-bad used-spares-bad
	@echo "signoff-scripts-bad: every script failed on its bad input"

# Cell models from the typical Liberty, without the clock gate, which has a model in tests/
$(CHECK_CELLS):
	@mkdir -p $(dir $@)
	@echo "Cell models: from the typical Liberty to $@"
	@yosys -q -p '$(foreach lib,$(call check_cell_libs,TT),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# Netlist of the placed design, for the scripts that run before routing
placed-netlist: $(PLACED_NETLIST)

$(PLACED_NETLIST): $(PLACED_DEF)
	@mkdir -p $(dir $@)
	LEF_FILES='$(CHECK_LEFS)' DEF_FILE=$< NETLIST=$@ openroad -no_init -no_splash -exit scripts/write_netlist.tcl \
	  > $(CHECKS_BUILD)/netlists/placed.log 2>&1 || { tail -5 $(CHECKS_BUILD)/netlists/placed.log; exit 1; }

# Scan shift through every chain
# A list of used spares, written by an ECO that wires spare cells, makes them working cells in three scripts.
USED_SPARES ?=

SCAN_SHIFT = python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --cells $(CHECK_CELLS) --threads 4 \
  $(if $(USED_SPARES),--used-spares $(USED_SPARES))

scan-shift: $(CHECK_CELLS)
	$(call run_check,scan-shift,$(SCAN_SHIFT) --out $(CHECKS_BUILD)/scan-shift)

scan-shift-bad: $(CHECK_CELLS)
	$(call expect_failure,scan-shift,$(SCAN_SHIFT) --out $(CHECKS_BUILD)/scan-shift-bad \
	  --fault tests/cases/scan_shift/broken_chain.json,scan_out\[3\] does not follow)

# SLVT share and outline
slvt-share:
	$(call run_check,slvt-share,python3 scripts/slvt_share.py $(SLVT_DESIGN))

slvt-share-bad:
	$(call expect_failure,slvt-share,python3 scripts/slvt_share.py tests/cases/slvt_share/slvt_heavy.def,44.4% SLVT)

OUTLINE_ARGS ?=

outline:
	$(call run_check,outline,python3 scripts/outline.py $(OUTLINE_REPORT) $(OUTLINE_ARGS))

outline-bad:
	$(call expect_failure,outline,python3 scripts/outline.py tests/cases/outline/square_outline.txt,aspect 1.0000)

# Clock insertion delay and skew at the slow corner
# Without a SPEF, as on a clock tree that is not routed yet, the script estimates the wires from placement.
CLOCK_TREE = USED_SPARES_FILE='$(USED_SPARES)' LEF_FILES='$(CHECK_LEFS)' LIB_FILES='$(call check_libs,SS)' \
  RC_FILE=$(FLOW_HOME)/platforms/asap7/setRC.tcl openroad -no_init -no_splash -exit scripts/clock_tree.tcl

clock-tree:
	$(call run_check,clock-tree,DEF_FILE=$(CLOCK_TREE_DEF) SPEF_FILE=$(CLOCK_TREE_SPEF) SDC_FILE=$(CLOCK_TREE_SDC) \
	  $(CLOCK_TREE))

clock-tree-bad:
	$(call expect_failure,clock-tree,DEF_FILE=tests/cases/clock_tree/skewed_tree.def SPEF_FILE= \
	  SDC_FILE=tests/cases/clock_tree/skewed_tree.sdc $(CLOCK_TREE),skew [0-9.]* ps (limit 80))

# Spare cells by kind and region
SPARE_DESIGN ?= $(CHECK_FINAL_DIR)/caqueta_dsp.def
SPARE_CELLS = python3 scripts/spare_cells.py --lef $(CHECK_LEFS) $(if $(USED_SPARES),--used-spares $(USED_SPARES))

.PHONY: spare-cells spare-cells-bad scan-shift-spare-bad clock-tree-spare-bad

spare-cells:
	$(call run_check,spare-cells,$(SPARE_CELLS) --def $(SPARE_DESIGN) --table $(CHECKS_BUILD)/spare_cells.rst)

# Release 1.1's layout holds no spares
spare-cells-bad:
	$(call expect_failure,spare-cells,$(SPARE_CELLS) --def $(ECO_FINAL_DEF),no spare cells in)

# A chain flip-flop renamed with the spare prefix must fail scan shift, and a clocked one the clock tree
# These keep their logs in a folder of their own, since the bad cases of the same checks use the same names.
scan-shift-spare-bad: override CHECKS_BUILD := $(CHECKS_BUILD)/spare-faults
scan-shift-spare-bad: $(CHECK_CELLS)
	$(call expect_failure,scan-shift,$(SCAN_SHIFT) --out $(CHECKS_BUILD)/scan-shift-spare-bad \
	  --fault tests/cases/scan_shift/spare_in_chain.json,spare_c07_sdff_3 has the spare prefix but sits in chain 5)

clock-tree-spare-bad: override CHECKS_BUILD := $(CHECKS_BUILD)/spare-faults
clock-tree-spare-bad:
	$(call expect_failure,clock-tree,DEF_FILE=tests/cases/clock_tree/spare_clocked.def SPEF_FILE= \
	  SDC_FILE=tests/cases/clock_tree/skewed_tree.sdc $(CLOCK_TREE),spare register spare_c01_sdff_2 has a clock arrival)

# Bad lists of used spares, each on release 1.2's layout, which must fail
# They keep their logs in folders of their own, since the bad cases of the same check use the same names.
USED_SPARE_CASES = CHECK_FINAL_DIR=$(GRADE_FINAL_DIR) CLOCK_TREE_SDC=constraints/grade_func.sdc

.PHONY: used-spares-bad spare-cells-tied-bad spare-cells-missing-bad spare-cells-master-bad scan-shift-unchained-bad \
  scan-shift-master-bad clock-tree-unclocked-bad clock-tree-missing-bad

used-spares-bad:
	$(MAKE) -k spare-cells-tied-bad spare-cells-missing-bad spare-cells-master-bad scan-shift-unchained-bad \
	  scan-shift-master-bad clock-tree-unclocked-bad clock-tree-missing-bad $(USED_SPARE_CASES)
	@echo "used-spares-bad: every script failed on its bad list"

spare-cells-tied-bad: override CHECKS_BUILD := $(CHECKS_BUILD)/used-spares/tied
spare-cells-tied-bad: USED_SPARES = tests/cases/spare_cells/tied_spare.txt
spare-cells-tied-bad:
	$(call expect_failure,spare-cells,$(SPARE_CELLS) --def $(SPARE_DESIGN),such as spare_c17_sdff_1/CLK on spare_c17_tie0)

spare-cells-missing-bad: override CHECKS_BUILD := $(CHECKS_BUILD)/used-spares/missing
spare-cells-missing-bad: USED_SPARES = tests/cases/spare_cells/missing_spare.txt
spare-cells-missing-bad:
	$(call expect_failure,spare-cells,$(SPARE_CELLS) --def $(SPARE_DESIGN),used spare spare_c99_inv_1 is not in the layout)

spare-cells-master-bad: override CHECKS_BUILD := $(CHECKS_BUILD)/used-spares/master
spare-cells-master-bad: USED_SPARES = tests/cases/spare_cells/wrong_master.txt
spare-cells-master-bad:
	$(call expect_failure,spare-cells,$(SPARE_CELLS) --def $(SPARE_DESIGN),used spare spare_c17_ao22_1 is AO22x1_ASAP7_75t_R)

scan-shift-unchained-bad: override CHECKS_BUILD := $(CHECKS_BUILD)/used-spares/unchained
scan-shift-unchained-bad: USED_SPARES = tests/cases/scan_shift/unchained_spare.txt
scan-shift-unchained-bad: $(CHECK_CELLS)
	$(call expect_failure,scan-shift,$(SCAN_SHIFT) \
	  --out $(CHECKS_BUILD)/scan-shift-unchained-bad,used spare spare_c07_sdff_1 is a working flip-flop in no chain)

scan-shift-master-bad: override CHECKS_BUILD := $(CHECKS_BUILD)/used-spares/master
scan-shift-master-bad: USED_SPARES = tests/cases/spare_cells/wrong_master.txt
scan-shift-master-bad: $(CHECK_CELLS)
	$(call expect_failure,scan-shift,$(SCAN_SHIFT) \
	  --out $(CHECKS_BUILD)/scan-shift-master-bad,used spare spare_c17_ao22_1 is AO22x1_ASAP7_75t_R)

# The small tree of clock-tree-spare-bad, with its clocked spare listed and its tied spare listed too
clock-tree-unclocked-bad: override CHECKS_BUILD := $(CHECKS_BUILD)/used-spares/unclocked
clock-tree-unclocked-bad: USED_SPARES = tests/cases/clock_tree/unclocked_spare.txt
clock-tree-unclocked-bad:
	$(call expect_failure,clock-tree,DEF_FILE=tests/cases/clock_tree/spare_clocked.def SPEF_FILE= \
	  SDC_FILE=tests/cases/clock_tree/skewed_tree.sdc $(CLOCK_TREE),used spare register spare_c01_sdff_1 has no clock arrival)

clock-tree-missing-bad: override CHECKS_BUILD := $(CHECKS_BUILD)/used-spares/missing
clock-tree-missing-bad: USED_SPARES = tests/cases/spare_cells/missing_spare.txt
clock-tree-missing-bad:
	$(call expect_failure,clock-tree,DEF_FILE=tests/cases/clock_tree/spare_clocked.def SPEF_FILE= \
	  SDC_FILE=tests/cases/clock_tree/skewed_tree.sdc $(CLOCK_TREE),used spare spare_c99_inv_1 is not in the layout)

# The same small tree with only its clocked spare listed, which must pass
.PHONY: clock-tree-used-spare

clock-tree-used-spare: override CHECKS_BUILD := $(CHECKS_BUILD)/used-spares/clocked
clock-tree-used-spare: USED_SPARES = tests/cases/clock_tree/clocked_spare.txt
clock-tree-used-spare:
	$(call run_check,clock-tree,DEF_FILE=tests/cases/clock_tree/spare_clocked.def SPEF_FILE= \
	  SDC_FILE=tests/cases/clock_tree/skewed_tree.sdc $(CLOCK_TREE))

# Liberty models at three corners against the flat timing
LIBERTY_MODELS = python3 scripts/liberty_models.py --netlist $(CHECK_NETLIST) --spef $(CHECK_SPEF) \
  --liberty-ss $(call check_libs,SS) --liberty-tt $(call check_libs,TT) --liberty-ff $(call check_libs,FF)

liberty-models:
	$(call run_check,liberty-models,$(LIBERTY_MODELS) --out $(CHECKS_BUILD)/liberty-models)

liberty-models-bad:
	$(call expect_failure,liberty-models,$(LIBERTY_MODELS) --out $(CHECKS_BUILD)/liberty-models-bad \
	  --sdc tests/cases/liberty_models/driving_cell.sdc,chain_id_in\[0\] setup)

# Hand-off views
VIEWS_DIR := build/views

.PHONY: views views-files views-sdc block-sdc block-sdc-bad block-sdc-count-bad block-sdc-name-bad block-sdc-one-gate

VIEWS_PINS ?= flow/caqueta_dsp.pins

views: final
	$(MAKE) views-files

views-files: liberty-models views-sdc
	@mkdir -p $(VIEWS_DIR)
	@echo "views: LEF abstract of the routed block"
	LEF_FILES='$(CHECK_LEFS)' DEF_FILE=$(FINAL_DEF) LEF_OUT=$(VIEWS_DIR)/caqueta_dsp.lef \
	  openroad -no_init -no_splash -exit scripts/write_lef.tcl > $(VIEWS_DIR)/write_lef.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/write_lef.log; exit 1; }
	cp $(FINAL_DIR)/caqueta_dsp.gds $(FINAL_DIR)/caqueta_dsp.v $(FINAL_DIR)/caqueta_dsp.spef $(VIEWS_DIR)/
	cp $(foreach corner,ss tt ff,$(CHECKS_BUILD)/liberty-models/caqueta_dsp_$(corner).lib \
	  $(CHECKS_BUILD)/liberty-models/caqueta_dsp_$(corner)_early.lib) $(VIEWS_DIR)/
	cp $(VIEWS_PINS) $(VIEWS_DIR)/caqueta_dsp.pins
	@echo "views: $$(ls $(VIEWS_DIR) | grep -v log | wc -l) files in $(VIEWS_DIR)"

# Block SDC for each mode, generated from the project's SDC and the routed tree
# The generator reads the routed design where the flow left it, so that it can run alone, after the flow.
SDC_LIBERTY = --liberty-ss $(call check_libs,SS) --liberty-ff $(call check_libs,FF)
VIEWS_PROJECT_SDC := func=constraints/func.sdc shift=constraints/shift.sdc

views-sdc:
	@mkdir -p $(VIEWS_DIR)
	@python3 scripts/block_sdc.py --netlist $(FINAL_DIR)/caqueta_dsp.v --spef $(FINAL_DIR)/caqueta_dsp.spef \
	  $(SDC_LIBERTY) --project-sdc $(VIEWS_PROJECT_SDC) --views $(VIEWS_DIR) --out $(CHECKS_BUILD)/views-sdc

# Delivered SDC against the project's, with the delivered netlist and SPEF at SS and FF
BLOCK_SDC_CHECK = python3 scripts/block_sdc_check.py --netlist $(VIEWS_DIR)/caqueta_dsp.v \
  --spef $(VIEWS_DIR)/caqueta_dsp.spef $(SDC_LIBERTY) --project-sdc $(VIEWS_PROJECT_SDC) --views $(VIEWS_DIR)

block-sdc:
	$(call run_check,block-sdc,$(BLOCK_SDC_CHECK) --out $(CHECKS_BUILD)/block-sdc)

# The functional SDC with every port delay counted from a clock arrival 20 ps late must fail at SS
block-sdc-bad:
	$(call expect_failure,block-sdc,$(BLOCK_SDC_CHECK) --out $(CHECKS_BUILD)/block-sdc-bad --modes func --corners SS \
	  --transform tests/cases/block_sdc/late_latency.py,func SS input setup)

# The shift SDC rewritten by a bad-input program, checked at SS, must fail with the given line
# $(1) target, $(2) what the rewrite does, $(3) program in tests/cases/block_sdc, $(4) start of the FAIL line
define expect_shift_sdc_failure
	@mkdir -p $(CHECKS_BUILD)
	@echo "$(1): running the check on the shift SDC with $(2), which must fail"
	@$(BLOCK_SDC_CHECK) --out $(CHECKS_BUILD)/$(1) --modes shift --corners SS \
	  --transform tests/cases/block_sdc/$(3).py 2>&1 | tee $(CHECKS_BUILD)/$(1).log \
	  | grep --line-buffered -E "^(block-sdc|$(3)|PASS|FAIL)"; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] && grep -q "^FAIL block-sdc: shift SS: $(4)" $(CHECKS_BUILD)/$(1).log; then \
	  echo "$(1): the check failed on its bad input, as it must"; \
	else \
	  echo "$(1): the check did not fail as it must (exit $$status)"; exit 1; \
	fi
endef

# The shift SDC with scan_en held at its port, as release 1.0 wrote it, must leave registers without a clock
block-sdc-count-bad:
	$(call expect_shift_sdc_failure,block-sdc-count-bad,scan_en held at its port,release_case,the delivered SDC clocks [0-9]* of [0-9]* registers)

# The shift SDC with one held pin misnamed must hold fewer cell inputs at 1 than the project's SDC
block-sdc-name-bad:
	$(call expect_shift_sdc_failure,block-sdc-name-bad,one held pin misnamed,unmatched_pin,the delivered SDC holds [0-9]* cell inputs at 1)

# One clock gate and one flip-flop of the kit under each case value, with the registers that keep a clock
block-sdc-one-gate:
	@mkdir -p $(CHECKS_BUILD)/block-sdc-one-gate
	@LIB_FILE=$(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib OUT=$(CHECKS_BUILD)/block-sdc-one-gate \
	  sta -no_init -no_splash -exit tests/cases/block_sdc/one_gate.tcl

# Read-back checks of the hand-off views, each with its failing case
# make stops at the first failure, so run them with -k to see every result.
.PHONY: view-checks

view-checks: block-sdc block-sdc-bad block-sdc-count-bad block-sdc-name-bad row-check row-check-bad
	@echo "view-checks: every check of the views passed"

# Row of four abutted blocks, read back from the hand-off views
# These need the views of a routed design, so they stay out of the continuous integration.
ROW_VIEWS ?= $(VIEWS_DIR)
ROW_BAD := $(CHECKS_BUILD)/row-check-bad
ROW_PYTHON := $(or $(PYTHON_EXE),python3)
ROW_ABUTMENT = python3 scripts/row_abutment.py --tech-lef $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
  --pins $(ROW_VIEWS)/caqueta_dsp.pins
ROW_GDS = $(ROW_PYTHON) scripts/row_gds.py --lef $(ROW_VIEWS)/caqueta_dsp.lef
ROW_SDC := scripts/row_func.sdc scripts/row_shift.sdc
ROW_TIMING = python3 scripts/row_timing.py --netlist $(ROW_VIEWS)/caqueta_dsp.v --pins $(ROW_VIEWS)/caqueta_dsp.pins \
  --liberty-ss-early $(ROW_VIEWS)/caqueta_dsp_ss_early.lib --liberty-ff $(ROW_VIEWS)/caqueta_dsp_ff.lib \
  --liberty-ff-early $(ROW_VIEWS)/caqueta_dsp_ff_early.lib \
  --block-sdc $(ROW_VIEWS)/caqueta_dsp_func.sdc $(ROW_VIEWS)/caqueta_dsp_shift.sdc --row-sdc $(ROW_SDC)

.PHONY: row-check row-check-bad row-abutment row-abutment-bad row-gds row-gds-bad row-timing row-timing-bad

row-check: row-abutment row-gds row-timing
	@echo "row-check: every row check passed"

row-check-bad: row-abutment-bad row-gds-bad row-timing-bad
	@echo "row-check-bad: every row check failed on its bad input"

row-abutment:
	$(call run_check,row-abutment,$(ROW_ABUTMENT) --lef $(ROW_VIEWS)/caqueta_dsp.lef)

# An abstract with e_valid moved 1 um north must miss w_valid
row-abutment-bad:
	@mkdir -p $(ROW_BAD)
	python3 tests/cases/row_check/move_pin.py $(ROW_VIEWS)/caqueta_dsp.lef $(ROW_BAD)/moved_pin.lef \
	  --pin e_valid --north-um 1.0
	$(call expect_failure,row-abutment,$(ROW_ABUTMENT) --lef $(ROW_BAD)/moved_pin.lef,e_valid of u_dsp0 does not meet)

row-gds:
	$(call run_check,row-gds,$(ROW_GDS) --gds $(ROW_VIEWS)/caqueta_dsp.gds)

# A GDS without the transfer list SRAM, written at run time
row-gds-bad:
	@mkdir -p $(ROW_BAD)
	$(ROW_PYTHON) tests/cases/row_check/remove_sram.py $(ROW_VIEWS)/caqueta_dsp.gds $(ROW_BAD)/without_sram.gds \
	  --cell fakeram7_256x32
	$(call expect_failure,row-gds,$(ROW_GDS) --gds $(ROW_BAD)/without_sram.gds,fakeram7_256x32 is missing)

row-timing:
	$(call run_check,row-timing,$(ROW_TIMING) --liberty-ss $(ROW_VIEWS)/caqueta_dsp_ss.lib --out $(CHECKS_BUILD)/row-timing)

# A late SS model with every e_data output 700 ps slower must miss setup on the stream
row-timing-bad:
	@mkdir -p $(ROW_BAD)
	python3 tests/cases/row_check/slow_output.py $(ROW_VIEWS)/caqueta_dsp_ss.lib $(ROW_BAD)/caqueta_dsp_ss.lib \
	  --port e_data --slower-ps 700
	$(call expect_failure,row-timing,$(ROW_TIMING) --liberty-ss $(ROW_BAD)/caqueta_dsp_ss.lib \
	  --out $(CHECKS_BUILD)/row-timing-bad,stream func setup at SS -[0-9.]* ps from u_dsp[0-2]/e_data)

# Release 1.2: the 1 GHz speed grade of release 1.1, laid out anew in release 1.1's outline
# The grade's tree takes release 1.1's two patches by name, then the grade's own, and its description gives
# clk a 1.0 ns period. The flow runs the stages of the release flow in a build folder of its own.
GRADE_TREE := build/grade/tree
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grade/*.patch))
GRADE_BUILD := $(CURDIR)/build/grade
GRADE_CONFIG := signoff/caqueta_dsp_1g.toml
GRADE_FINAL_DIR := $(GRADE_BUILD)/final
GRADE_FLOW = FLOW_BUILD=$(GRADE_BUILD) FLOW_CONFIG=$(CURDIR)/flow/grade.mk DESIGN_JSON=$(CURDIR)/$(GRADE_TREE)/design.json \
  BLOCK_SDC='$(CURDIR)/constraints/grade_func.sdc $(CURDIR)/constraints/shift.sdc' \
  FLOORPLAN_HOOKS='$(addprefix $(CURDIR)/flow/,config.mk grade_floorplan.tcl fences.tcl)' \
  PLACE_HOOKS='$(addprefix $(CURDIR)/flow/,grade_place.tcl spares.tcl)'

.PHONY: grade-tree grade grade-function grade-early grade-place grade-cts grade-grt grade-paths grade-skew-trial grade-picture grade-signoff grade-signoff-scripts

grade-tree:
	python3 eco/make_tree.py --tree $(GRADE_TREE) --patches $(GRADE_PATCHES) --period-ns 1.0 \
	  --flow-config flow/grade.mk --flow-sdc constraints/grade_func.sdc

grade: grade-tree
	$(MAKE) final $(GRADE_FLOW)

# Lock, design description and testbench of the grade tree on RTL, at the grade's clock
grade-function: grade-tree
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/grade-function

# Constraints and taps of the grade on its placed design
grade-early: grade-tree
	$(MAKE) early $(GRADE_FLOW) SIGNOFF_CONFIG=$(CURDIR)/$(GRADE_CONFIG)

# Stages up to placement, the clock tree and global routing, to judge a change
grade-place: grade-tree
	$(MAKE) place $(GRADE_FLOW)

grade-cts: grade-tree
	$(MAKE) cts $(GRADE_FLOW)

grade-grt: grade-tree
	$(MAKE) grt $(GRADE_FLOW)

# Clock arrivals on the worst paths, lane wires and thresholds of each stage
grade-paths:
	$(MAKE) --no-print-directory stage-paths $(GRADE_FLOW)

# The router's tree repair, given skew to spend on the data paths, on a copy of the grade's clock tree
grade-skew-trial: grade-tree
	$(MAKE) --no-print-directory skew-trial $(GRADE_FLOW)

grade-picture: grade
	$(MAKE) picture $(GRADE_FLOW) PICTURE_PNG=$(CURDIR)/doc/layout_1g.png

# Whole sign-off of the grade, then the project's own scripts and the spare-cell count on the grade layout
# The grade keeps release 1.1's outline, which the frozen check holds, so the outline script reads the
# release's floorplan report, and the frozen check reads release 1.1's routed layout.
GRADE_CHECKS = CHECK_FINAL_DIR=$(GRADE_FINAL_DIR) CHECKS_BUILD=$(GRADE_BUILD)/checks CLOCK_TREE_SDC=constraints/grade_func.sdc \
  IDLE_POWER_SDC=constraints/grade_func.sdc CHECK_DESIGN_ARGS='--design $(GRADE_TREE)/design.json --config $(GRADE_CONFIG)'

grade-signoff: grade eco-layout
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/grade
	$(MAKE) -k grade-signoff-scripts

grade-signoff-scripts:
	$(MAKE) -k signoff-scripts spare-cells $(GRADE_CHECKS)

# Views of release 1.2 from the grade layout, read back by the view checks
# The grade keeps release 1.1's footprint and pins, so only the timing views change. Its block SDC comes from
# the grade's functional SDC, and its row is clocked at the grade's 1.0 ns period.
GRADE_VIEWS = VIEWS_DIR=build/grade/views FINAL_DIR=$(GRADE_FINAL_DIR) FINAL_DEF=$(GRADE_FINAL_DIR)/caqueta_dsp.def \
  $(GRADE_CHECKS) VIEWS_PROJECT_SDC='func=constraints/grade_func.sdc shift=constraints/shift.sdc' \
  ROW_SDC='scripts/row_grade_func.sdc scripts/row_shift.sdc'

.PHONY: grade-views

grade-views: grade
	$(MAKE) views-files $(GRADE_VIEWS)
	$(MAKE) -k view-checks $(GRADE_VIEWS)

# Release 1.3: broadcast mask, as a metal-only ECO on release 1.2's routed layout
# The tree takes release 1.1's two patches by name, then release 1.3's RTL and bench patches, with clk at 1.0 ns.
GRADE_ECO_TREE := build/grade-eco/tree
GRADE_ECO_PATCHES := $(ECO_PATCHES) eco/release_1.3_rtl.patch eco/release_1.3_bench.patch
GRADE_ECO_BUILD := $(CURDIR)/build/grade-eco
GRADE_ECO_CONFIG := signoff/caqueta_dsp_1g_eco.toml

.PHONY: grade-eco-tree grade-eco grade-eco-function grade-eco-signoff grade-eco-signoff-scripts grade-eco-views \
  grade-eco-footprint grade-eco-picture grade-eco-paths grade-eco-record

grade-eco-tree:
	python3 eco/make_tree.py --tree $(GRADE_ECO_TREE) --patches $(GRADE_ECO_PATCHES) --period-ns 1.0 \
	  --flow-config flow/grade.mk --flow-sdc constraints/grade_func.sdc

# Lock, design description and the locked bench of the release 1.3 tree on RTL
# Sign-off runs the mask bench, an extra bench, only in its coverage and mutant checks, so the mask cases
# have targets of their own, on the RTL and on the ECO netlist.
grade-eco-function: grade-eco-tree
	signoff run $(GRADE_ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/grade-eco-function

# Digest of release 1.2 as signed off: every cell with its fill, and the base layers of the GDS
# The digest in runs/ is written once from the signed-off layout and committed. A rebuilt layout, or release
# 1.3's, is held to it by the compare target.
DIGEST_BUILD := $(CURDIR)/build/grade-eco/digest
DIGEST_PYTHON := $(or $(PYTHON_EXE),python3)
GRADE_DIGEST := runs/release_1.2_digest.txt
GRADE_DEF := $(GRADE_FINAL_DIR)/caqueta_dsp.def
GRADE_GDS := $(GRADE_FINAL_DIR)/caqueta_dsp.gds
LAYOUT_DIGEST = $(DIGEST_PYTHON) scripts/layout_digest.py --lef $(CHECK_LEFS) --digest $(GRADE_DIGEST) --threads 4
MOVED_SHAPE_GDS := $(DIGEST_BUILD)/moved_shape.gds

.PHONY: grade-digest grade-digest-write grade-digest-bad grade-digest-fill grade-digest-fill-bad gds-compare gds-compare-bad \
  grade-digest-checks

# Each target keeps its log in a folder of its own, since they share the check name.
grade-digest-write: override CHECKS_BUILD := $(DIGEST_BUILD)/checks/write
grade-digest-write:
	$(call run_check,layout-digest,$(LAYOUT_DIGEST) write --def $(GRADE_DEF) --gds $(GRADE_GDS))

grade-digest: override CHECKS_BUILD := $(DIGEST_BUILD)/checks/release
grade-digest:
	$(call run_check,layout-digest,$(LAYOUT_DIGEST) compare --def $(GRADE_DEF) --gds $(GRADE_GDS))

# Release 1.2's GDS with one V0 shape of one placed cell moved east by the 1 nm grid
$(MOVED_SHAPE_GDS): $(GRADE_GDS) tests/cases/layout_digest/move_shape.py
	@mkdir -p $(dir $@)
	$(DIGEST_PYTHON) tests/cases/layout_digest/move_shape.py $(GRADE_GDS) $@ --layer 18/0

grade-digest-bad: override CHECKS_BUILD := $(DIGEST_BUILD)/checks/moved-shape
grade-digest-bad: $(MOVED_SHAPE_GDS)
	$(call expect_failure,layout-digest,$(LAYOUT_DIGEST) compare --def $(GRADE_DEF) \
	  --gds $(MOVED_SHAPE_GDS),base layers differ: V0 18/0)

# Release 1.2 with its fill placed again, then merged as the flow merges it
# The fill list is the platform's for the grade's three thresholds, in the order of the release's fill log.
# The router's databases are of a newer schema than OpenROAD reads, so the fill is taken out of the signed-off
# DEF and placed again, as the ECO stage placed it last.
DIGEST_FILL_KINDS := FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
digest_fill_cells = $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),$(filter-out $(1),$(DIGEST_FILL_KINDS))))
DIGEST_CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GRADE_ORFS := $(GRADE_BUILD)/orfs

# $(1) folder, $(2) fill kinds left out
define digest_refill
	@mkdir -p $(1)
	@echo "refill: fill of release 1.2 placed again$(if $(2), without $(2)), log in $(1)/refill.log"
	@LEF_FILES='$(CHECK_LEFS)' DEF_FILE=$(GRADE_DEF) DEF_OUT=$(1)/refill.def FILL_CELLS='$(call digest_fill_cells,$(2))' \
	  openroad -no_init -no_splash -exit tests/cases/layout_digest/refill.tcl > $(1)/refill.log 2>&1 \
	  || { tail -5 $(1)/refill.log; exit 1; }
	@grep "^refill: [0-9]" $(1)/refill.log
	@$(DIGEST_PYTHON) tests/cases/layout_digest/merge_gds.py --def $(1)/refill.def \
	  --tech $(GRADE_ORFS)/objects/asap7/caqueta_dsp/base/klayout.lyt \
	  --def-folder $(GRADE_ORFS)/results/asap7/caqueta_dsp/base --gds $(DIGEST_CELL_GDS) --out $(1)/refill.gds \
	  > $(1)/merge.log 2>&1 || { tail -5 $(1)/merge.log; exit 1; }
	@tail -1 $(1)/merge.log
endef

# The same list must give release 1.2 again
grade-digest-fill: override CHECKS_BUILD := $(DIGEST_BUILD)/checks/fill
grade-digest-fill:
	$(call digest_refill,$(DIGEST_BUILD)/fill,)
	$(call run_check,layout-digest,$(LAYOUT_DIGEST) compare --def $(DIGEST_BUILD)/fill/refill.def \
	  --gds $(DIGEST_BUILD)/fill/refill.gds)

# The list without the widest decap must fail on the fill cells
grade-digest-fill-bad: override CHECKS_BUILD := $(DIGEST_BUILD)/checks/fill-bad
grade-digest-fill-bad:
	$(call digest_refill,$(DIGEST_BUILD)/fill-bad,DECAPx10)
	$(call expect_failure,layout-digest,$(LAYOUT_DIGEST) compare --def $(DIGEST_BUILD)/fill-bad/refill.def \
	  --gds $(DIGEST_BUILD)/fill-bad/refill.gds,of them fill cells such as FILLER_)

# Masks that release 1.3 changes against release 1.2, layer by layer
# Release 1.3 is a metal-only ECO, so no base layer may change.
GDS_COMPARE_OLD ?= $(GRADE_GDS)
GDS_COMPARE_NEW ?= $(GRADE_ECO_BUILD)/final/caqueta_dsp.gds
GDS_COMPARE = $(DIGEST_PYTHON) scripts/gds_compare.py --threads 4 \
  --layer-properties $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

gds-compare: override CHECKS_BUILD := $(DIGEST_BUILD)/checks/gds
gds-compare:
	$(call run_check,gds-compare,$(GDS_COMPARE) $(GDS_COMPARE_OLD) $(GDS_COMPARE_NEW) \
	  --table $(DIGEST_BUILD)/gds_compare.rst)

gds-compare-bad: override CHECKS_BUILD := $(DIGEST_BUILD)/checks/gds
gds-compare-bad: $(MOVED_SHAPE_GDS)
	$(call expect_failure,gds-compare,$(GDS_COMPARE) $(GRADE_GDS) \
	  $(MOVED_SHAPE_GDS),base layers among them: V0 drawing 18/0)

# The digest checks and the comparison's failing case, for the release run
grade-digest-checks:
	$(MAKE) -k grade-digest grade-digest-bad grade-digest-fill grade-digest-fill-bad gds-compare-bad
	@echo "grade-digest-checks: the digest and the GDS comparison passed and failed as they must"

# Release 1.2 checked against its digest, then the release 1.3 synthesis, the ECO, the final report and the GDS
grade-eco: grade grade-eco-tree
	$(MAKE) --no-print-directory grade-digest
	$(MAKE) --no-print-directory grade-eco-synth grade-eco-layout

# Whole sign-off of release 1.3, then the project's own scripts, the spare count and the GDS comparison
# Listed spares count as working cells in scan-shift, clock-tree and spare-cells. The outline script reads
# the release's floorplan report, as for release 1.2.
GRADE_ECO_CHECKS = CHECK_FINAL_DIR=$(GRADE_ECO_BUILD)/final CHECKS_BUILD=$(GRADE_ECO_BUILD)/checks \
  CLOCK_TREE_SDC=constraints/grade_func.sdc IDLE_POWER_SDC=constraints/grade_func.sdc USED_SPARES=$(GRADE_ECO_BUILD)/spares_used.txt \
  CHECK_DESIGN_ARGS='--design $(GRADE_ECO_TREE)/design.json --config $(GRADE_ECO_CONFIG)'

grade-eco-signoff: grade-eco floorplan
	signoff run $(GRADE_ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/grade-eco
	$(MAKE) -k grade-eco-signoff-scripts

grade-eco-signoff-scripts:
	$(MAKE) -k signoff-scripts spare-cells gds-compare grade-eco-mask-gates grade-eco-mask-gates-frozen $(GRADE_ECO_CHECKS)

# Views of release 1.3, read back by the view checks
# The footprint must be release 1.2's: its LEF is written again from release 1.2's routed design and compared.
GRADE_ECO_VIEWS = VIEWS_DIR=build/grade-eco/views FINAL_DIR=$(GRADE_ECO_BUILD)/final \
  FINAL_DEF=$(GRADE_ECO_BUILD)/final/caqueta_dsp.def $(GRADE_ECO_CHECKS) \
  VIEWS_PROJECT_SDC='func=constraints/grade_func.sdc shift=constraints/shift.sdc' \
  ROW_SDC='scripts/row_grade_func.sdc scripts/row_shift.sdc'

grade-eco-views: grade-eco
	$(MAKE) views-files $(GRADE_ECO_VIEWS)
	$(MAKE) grade-eco-footprint
	$(MAKE) -k view-checks $(GRADE_ECO_VIEWS)

grade-eco-footprint:
	@mkdir -p build/grade-eco/footprint
	LEF_FILES='$(CHECK_LEFS)' DEF_FILE=$(GRADE_FINAL_DIR)/caqueta_dsp.def LEF_OUT=build/grade-eco/footprint/release_1.2.lef \
	  openroad -no_init -no_splash -exit scripts/write_lef.tcl > build/grade-eco/footprint/write_lef.log 2>&1 \
	  || { tail -5 build/grade-eco/footprint/write_lef.log; exit 1; }
	cmp build/grade-eco/footprint/release_1.2.lef build/grade-eco/views/caqueta_dsp.lef
	cmp flow/caqueta_dsp.pins build/grade-eco/views/caqueta_dsp.pins
	@echo "grade-eco-footprint: the LEF and the pin file are release 1.2's, byte for byte"

# Worst slack through each touched net, before and after the ECO, in both modes, for the run record
grade-eco-paths:
	python3 scripts/eco_paths.py --before $(GRADE_FINAL_DIR) --after $(GRADE_ECO_BUILD)/final \
	  --nets-file $(GRADE_ECO_BUILD)/orfs/reports/asap7/caqueta_dsp/base/6_0_broadcast_mask_nets.txt \
	  --liberty-ss $(call check_libs,SS) --liberty-ff $(call check_libs,FF) --out $(GRADE_ECO_BUILD)/paths \
	  --table $(GRADE_ECO_BUILD)/paths/eco_paths.rst --nets-table $(GRADE_ECO_BUILD)/paths/eco_nets.rst

# Tables of the run record, copied from the ECO's reports
grade-eco-record:
	cp $(GRADE_ECO_BUILD)/paths/eco_paths.rst runs/grade_eco_paths.rst
	cp $(GRADE_ECO_BUILD)/paths/eco_nets.rst runs/grade_eco_nets.rst
	cp $(DIGEST_BUILD)/gds_compare.rst runs/grade_eco_masks.rst
	@echo "grade-eco-record: three tables written to runs/"

# Picture of the ECO's cells and new wires
grade-eco-picture: grade-eco
	$(or $(PYTHON_EXE),python3) scripts/eco_picture.py --def $(GRADE_ECO_BUILD)/final/caqueta_dsp.def --lef $(PICTURE_LEFS) \
	  --spares $(GRADE_ECO_BUILD)/spares_used.txt \
	  --nets $(GRADE_ECO_BUILD)/orfs/reports/asap7/caqueta_dsp/base/6_0_broadcast_mask_nets.txt --png doc/eco_1.3.png

# Release 1.4: the 800 MHz low-power part, release 1.3's function laid out anew in release 1.1's outline
# The tree takes release 1.1's and release 1.3's patches by name, then release 1.4's own, with clk at 1.25 ns.
LP_TREE := build/lp/tree
LP_PATCHES := $(ECO_PATCHES) eco/release_1.3_rtl.patch eco/release_1.3_bench.patch \
  eco/release_1.4_rtl.patch eco/release_1.4_bench.patch
LP_BUILD := $(CURDIR)/build/lp
LP_CONFIG := signoff/caqueta_dsp_lp.toml

LP_FINAL_DIR := $(LP_BUILD)/final
# The layout was made and judged at four threads, and the router's result follows the thread count.
LP_FLOW = FLOW_BUILD=$(LP_BUILD) FLOW_CONFIG=$(CURDIR)/flow/lp.mk DESIGN_JSON=$(CURDIR)/$(LP_TREE)/design.json FLOW_THREADS=4 \
  BLOCK_SDC='$(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/shift.sdc' \
  FLOORPLAN_HOOKS='$(addprefix $(CURDIR)/flow/,config.mk grade_floorplan.tcl fences.tcl)' \
  PLACE_HOOKS='$(addprefix $(CURDIR)/flow/,grade_place.tcl spares.tcl lp_place.tcl scan_ports.tcl)' \
  CTS_HOOKS='$(addprefix $(CURDIR)/flow/,lp_cts.tcl lp_post_cts.tcl)'

.PHONY: lp-tree lp-function lp lp-place lp-cts lp-grt lp-paths lp-picture lp-stage-power

lp-tree:
	python3 eco/make_tree.py --tree $(LP_TREE) --patches $(LP_PATCHES) --period-ns 1.25 \
	  --flow-config flow/lp.mk --flow-sdc constraints/func.sdc

# Lock, design description and the locked bench of the release 1.4 tree on RTL
lp-function: lp-tree
	signoff run $(LP_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/lp-function

lp: lp-tree
	$(MAKE) final $(LP_FLOW)

# Stages up to placement, the clock tree and global routing, to judge a change
lp-place: lp-tree
	$(MAKE) place $(LP_FLOW)

lp-cts: lp-tree
	$(MAKE) cts $(LP_FLOW)

lp-grt: lp-tree
	$(MAKE) grt $(LP_FLOW)

lp-paths:
	$(MAKE) --no-print-directory stage-paths $(LP_FLOW)

lp-picture: lp
	$(MAKE) picture $(LP_FLOW) PICTURE_PNG=$(CURDIR)/doc/layout_lp.png

# Standard-cell power of a stage on the workload (POWER_STAGE=3_place, 4_cts or 5_1_grt)
lp-stage-power:
	$(MAKE) --no-print-directory stage-power $(LP_FLOW) STAGE_POWER_CONFIG=$(CURDIR)/$(LP_CONFIG)

# Whole sign-off of release 1.4, then the project's own scripts and the spare-cell count on its layout
# The part keeps release 1.1's outline, so the outline script reads release 1.1's floorplan report, and the
# idle-power script judges the idle window against the part's absolute bound besides its 15% rule.
LP_CHECKS = CHECK_FINAL_DIR=$(LP_FINAL_DIR) CHECKS_BUILD=$(LP_BUILD)/checks IDLE_LIMIT_MW=0.45 \
  CHECK_DESIGN_ARGS='--design $(LP_TREE)/design.json --config $(LP_CONFIG)'

.PHONY: lp-signoff lp-signoff-scripts

lp-signoff: lp eco-layout
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/lp
	$(MAKE) -k lp-signoff-scripts

lp-signoff-scripts:
	$(MAKE) -k signoff-scripts spare-cells $(LP_CHECKS)

# Views of release 1.4, read back by the view checks and timed as a row at 800 MHz
# The Liberty models take the block's leakage and its dynamic energy a cycle on the workload at each corner. The
# footprint must be release 1.1's: its LEF is written again from release 1.1's routed design and compared.
LP_VIEWS = VIEWS_DIR=build/lp/views FINAL_DIR=$(LP_FINAL_DIR) FINAL_DEF=$(LP_FINAL_DIR)/caqueta_dsp.def $(LP_CHECKS)

.PHONY: lp-views lp-footprint

lp-views: lp
	$(MAKE) views-files $(LP_VIEWS)
	$(MAKE) liberty-power $(LP_VIEWS) LIBERTY_POWER_MODELS=$(CURDIR)/build/lp/views
	$(MAKE) lp-footprint
	$(MAKE) -k view-checks liberty-power-bad $(LP_VIEWS)

lp-footprint: eco-layout
	@mkdir -p build/lp/footprint
	LEF_FILES='$(CHECK_LEFS)' DEF_FILE=$(ECO_FINAL_DEF) LEF_OUT=build/lp/footprint/release_1.1.lef \
	  openroad -no_init -no_splash -exit scripts/write_lef.tcl > build/lp/footprint/write_lef.log 2>&1 \
	  || { tail -5 build/lp/footprint/write_lef.log; exit 1; }
	cmp build/lp/footprint/release_1.1.lef build/lp/views/caqueta_dsp.lef
	cmp flow/caqueta_dsp.pins build/lp/views/caqueta_dsp.pins
	@echo "lp-footprint: the LEF and the pin file are release 1.1's, byte for byte"


# Release 1.5: the compact part, release 1.4's RTL laid out in a smaller outline of its own
# The tree takes release 1.4's patches by name, then release 1.5's bench patch, with clk at 1.25 ns.
COMPACT_TREE := build/compact/tree
COMPACT_PATCHES := $(LP_PATCHES) eco/release_1.5_bench.patch
COMPACT_BUILD := $(CURDIR)/build/compact
COMPACT_CONFIG := signoff/caqueta_dsp_compact.toml

.PHONY: compact-tree

compact-tree:
	python3 eco/make_tree.py --tree $(COMPACT_TREE) --patches $(COMPACT_PATCHES) --period-ns 1.25 \
	  --flow-config flow/compact.mk --flow-sdc constraints/func.sdc

COMPACT_FLOW_HOOKS = FLOORPLAN_HOOKS='$(addprefix $(CURDIR)/flow/,config.mk lp.mk compact.pins)' \
  PLACE_HOOKS='$(addprefix $(CURDIR)/flow/,compact_density.tcl compact_fences.tcl grade_place.tcl spares.tcl lp_place.tcl scan_ports.tcl)' \
  CTS_HOOKS='$(addprefix $(CURDIR)/flow/,lp_cts.tcl lp_post_cts.tcl)'

# Trial outlines
# Each trial sizes the die from the synthesized area at its starting utilization and goes through global
# routing in a folder of its own. The RTL is release 1.4's.
TRIALS := 63 65 67
TRIAL_SETTINGS = CORE_UTILIZATION_TARGET=$(1) OUTLINE_WIDTH= OUTLINE_HEIGHT=
TRIAL_FLOW = FLOW_BUILD=$(CURDIR)/build/compact-trials/u$(1) FLOW_CONFIG=$(CURDIR)/flow/compact.mk \
  DESIGN_JSON=$(CURDIR)/$(LP_TREE)/design.json FLOW_THREADS=4 \
  BLOCK_SDC='$(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/shift.sdc' $(COMPACT_FLOW_HOOKS) \
  $(call TRIAL_SETTINGS,$(1)) FLOW_SETTINGS='$(call TRIAL_SETTINGS,$(1))'

.PHONY: compact-trials compact-trial-figures compact-trial-figures-bad $(addprefix compact-trial-,$(TRIALS)) $(addprefix compact-route-,$(TRIALS)) \
  $(addprefix compact-candidate-,$(TRIALS))

# Every trial through global routing, three at a time
compact-trials: lp-tree
	$(MAKE) -j3 $(addprefix compact-trial-,$(TRIALS))

$(addprefix compact-trial-,$(TRIALS)): compact-trial-%:
	$(MAKE) grt $(call TRIAL_FLOW,$*) > $(CURDIR)/build/compact-trials/u$*.log 2>&1 || { tail -20 build/compact-trials/u$*.log; exit 1; }
	@tail -n 40 build/compact-trials/u$*.log

# A trial to the final report, with detailed routing
$(addprefix compact-route-,$(TRIALS)): compact-route-%:
	$(MAKE) final $(call TRIAL_FLOW,$*) > $(CURDIR)/build/compact-trials/u$*-route.log 2>&1 || { tail -20 build/compact-trials/u$*-route.log; exit 1; }
	@tail -n 30 build/compact-trials/u$*-route.log

# Standard-cell power of a trial at global route, on the workload, and its figures and picture
$(addprefix compact-trial-power-,$(TRIALS)): compact-trial-power-%:
	$(MAKE) --no-print-directory stage-power $(call TRIAL_FLOW,$*) POWER_STAGE=5_1_grt STAGE_POWER_CONFIG=$(CURDIR)/$(LP_CONFIG)

compact-trial-figures:
	python3 scripts/trial_summary.py $(LP_BUILD) $(addprefix build/compact-trials/u,$(TRIALS)) --judge

# The 67% trial's reports with its congestion reports dated before its placement must be refused
compact-trial-figures-bad: override CHECKS_BUILD = $(CURDIR)/build/compact-trials/checks
compact-trial-figures-bad:
	python3 tests/cases/trial_summary/stale_report.py build/compact-trials/u67 $(CHECKS_BUILD)/stale/u67
	$(call expect_failure,trial-summary,python3 scripts/trial_summary.py $(LP_BUILD) $(CHECKS_BUILD)/stale/u67 \
	  --judge,congestion_post_recover_power.rpt is older than)

# Picture of a trial at global route, with the routing cells that overflow
$(addprefix compact-trial-picture-,$(TRIALS)): compact-trial-picture-%:
	$(MAKE) --no-print-directory stage-picture $(call TRIAL_FLOW,$*) PICTURE_STAGE=5_1_grt \
	  PICTURE_PNG=$(CURDIR)/doc/compact_trial_$*.png

# The layout at the frozen outline, through the ECO stage, fill and GDS
# The layout was made and judged at four threads, and the router's result follows the thread count.
COMPACT_FINAL_DIR := $(COMPACT_BUILD)/final
COMPACT_FLOW = FLOW_BUILD=$(COMPACT_BUILD) FLOW_CONFIG=$(CURDIR)/flow/compact.mk DESIGN_JSON=$(CURDIR)/$(COMPACT_TREE)/design.json \
  FLOW_THREADS=4 BLOCK_SDC='$(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/shift.sdc' $(COMPACT_FLOW_HOOKS)

.PHONY: compact compact-function compact-place compact-cts compact-grt compact-paths compact-picture compact-stage-power

compact: compact-tree
	$(MAKE) final $(COMPACT_FLOW)

# Lock, design description and benches of the release 1.5 tree on RTL
compact-function: compact-tree
	signoff run $(COMPACT_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/compact-function

compact-place: compact-tree
	$(MAKE) place $(COMPACT_FLOW)

compact-cts: compact-tree
	$(MAKE) cts $(COMPACT_FLOW)

compact-grt: compact-tree
	$(MAKE) grt $(COMPACT_FLOW)

compact-paths:
	$(MAKE) --no-print-directory stage-paths $(COMPACT_FLOW)

compact-picture: compact
	$(MAKE) picture $(COMPACT_FLOW) PICTURE_PNG=$(CURDIR)/doc/layout_compact.png

compact-stage-power:
	$(MAKE) --no-print-directory stage-power $(COMPACT_FLOW) STAGE_POWER_CONFIG=$(CURDIR)/$(COMPACT_CONFIG)

# The sign-off's own power run on the routed layout
compact-power: compact
	signoff run $(COMPACT_CONFIG) --only power -j $(SIGNOFF_JOBS) --out build/signoff/compact-power

# Whole sign-off of release 1.5, then the project's own scripts and the spare-cell count on its layout
# The outline script reads the part's own floorplan report and holds it to the utilization, aspect and die of
# the part's settings. The idle-power script judges the idle window against the part's absolute bound, and the
# gate clock check traces every routed flip-flop, spares aside, to the clock gate of its RTL.
COMPACT_SETTINGS := flow/config.mk flow/lp.mk flow/compact.mk
COMPACT_CHECKS = CHECK_FINAL_DIR=$(COMPACT_FINAL_DIR) CHECKS_BUILD=$(COMPACT_BUILD)/checks IDLE_LIMIT_MW=0.45 \
  OUTLINE_REPORT=$(COMPACT_BUILD)/orfs/reports/asap7/caqueta_dsp/base/outline.txt OUTLINE_ARGS='--settings $(COMPACT_SETTINGS)' \
  CHECK_DESIGN_ARGS='--design $(COMPACT_TREE)/design.json --config $(COMPACT_CONFIG)'

.PHONY: compact-signoff compact-signoff-scripts compact-outline-bad

compact-signoff: compact lp
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/compact
	$(MAKE) -k compact-signoff-scripts

compact-signoff-scripts:
	$(MAKE) -k signoff-scripts spare-cells compact-outline-bad gate-clocks $(COMPACT_CHECKS) \
	  GATE_CLOCKS_NETLIST=$(COMPACT_FINAL_DIR)/caqueta_dsp.v GATE_CLOCKS_DESIGN=$(CURDIR)/$(COMPACT_TREE)/design.json \
	  GATE_CLOCKS_SKIP='spare_.*'

# A die under the area cap, but 1.6 times as tall as wide, fails the compact part's outline
compact-outline-bad:
	$(call expect_failure,outline,python3 scripts/outline.py tests/cases/outline/compact_tall_outline.txt \
	  --settings $(COMPACT_SETTINGS),aspect 1.6000)

# Views of release 1.5, read back by the view checks and timed as a row at 800 MHz
# The abstract is the compact part's own, and each of its edges must keep release 1.4's pin order, which is
# read from an abstract written again from release 1.4's routed design.
COMPACT_VIEWS = VIEWS_DIR=build/compact/views FINAL_DIR=$(COMPACT_FINAL_DIR) FINAL_DEF=$(COMPACT_FINAL_DIR)/caqueta_dsp.def \
  VIEWS_PINS=flow/compact.pins $(COMPACT_CHECKS)
EDGE_ORDER = python3 scripts/edge_order.py --reference build/compact/footprint/release_1.4.lef

.PHONY: compact-views compact-footprint compact-edge-order compact-edge-order-bad

compact-views: compact lp
	$(MAKE) views-files $(COMPACT_VIEWS)
	$(MAKE) liberty-power $(COMPACT_VIEWS) LIBERTY_POWER_MODELS=$(CURDIR)/build/compact/views
	$(MAKE) compact-footprint
	$(MAKE) -k view-checks liberty-power-bad compact-edge-order compact-edge-order-bad $(COMPACT_VIEWS)

compact-footprint:
	@mkdir -p build/compact/footprint
	LEF_FILES='$(CHECK_LEFS)' DEF_FILE=$(LP_FINAL_DIR)/caqueta_dsp.def LEF_OUT=build/compact/footprint/release_1.4.lef \
	  openroad -no_init -no_splash -exit scripts/write_lef.tcl > build/compact/footprint/write_lef.log 2>&1 \
	  || { tail -5 build/compact/footprint/write_lef.log; exit 1; }

compact-edge-order:
	$(call run_check,edge-order,$(EDGE_ORDER) --lef build/compact/views/caqueta_dsp.lef)

# The compact abstract with w_valid and w_sop trading places must fail
compact-edge-order-bad:
	@mkdir -p $(CHECKS_BUILD)/edge-order-bad
	python3 tests/cases/edge_order/swap_pins.py build/compact/views/caqueta_dsp.lef \
	  $(CHECKS_BUILD)/edge-order-bad/swapped.lef --pins w_valid w_sop
	$(call expect_failure,edge-order,$(EDGE_ORDER) --lef $(CHECKS_BUILD)/edge-order-bad/swapped.lef,west edge differs)

# Cell area by unit and kind, with the core, macros, halos and free core, by default of release 1.4's routed layout
AREA_DEF ?= $(LP_FINAL_DIR)/caqueta_dsp.def
AREA_BREAKDOWN = python3 scripts/area_breakdown.py --lef $(PICTURE_LEFS) --

.PHONY: area-breakdown area-breakdown-bad

area-breakdown:
	@mkdir -p $(CHECKS_BUILD)
	@$(AREA_BREAKDOWN) $(AREA_DEF) | tee $(CHECKS_BUILD)/area-breakdown.log; exit $${PIPESTATUS[0]}

# An unknown master and an instance that no unit takes must each fail
area-breakdown-bad:
	$(call expect_failure,area-breakdown,$(AREA_BREAKDOWN) tests/cases/area_breakdown/unknown_master.def,NAND2x7_ASAP7_75t_R is in no LEF)
	$(call expect_failure,area-breakdown,$(AREA_BREAKDOWN) tests/cases/area_breakdown/unknown_name.def,rescue7 .* matches no unit)

# A routed trial judged as the frozen outline would be: the sign-off's own power run, the idle window and the
# clock tree
$(addprefix compact-candidate-,$(TRIALS)): compact-candidate-%: compact-tree
	signoff run $(COMPACT_CONFIG) -D build=build/compact-trials/u$* --only power -j $(SIGNOFF_JOBS) \
	  --out build/signoff/compact-power-u$*
	$(MAKE) -k idle-power clock-tree CHECK_FINAL_DIR=$(CURDIR)/build/compact-trials/u$*/final \
	  CHECKS_BUILD=$(CURDIR)/build/compact-trials/u$*/checks IDLE_LIMIT_MW=0.45 \
	  CHECK_DESIGN_ARGS='--design $(COMPACT_TREE)/design.json --config $(COMPACT_CONFIG)'
