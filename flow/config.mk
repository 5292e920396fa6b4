# caqueta_dsp flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = caqueta_dsp
export DESIGN_NICKNAME = caqueta_dsp
export PLATFORM = asap7

# Netlist and constraints
# The netlist comes from the project's own synthesis step, so the flow's synthesis only copies it.
export SYNTH_NETLIST_FILES = $(CAQ_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Libraries
# LVT gives the taps, ties and fill, and repair may use all three thresholds.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Floorplan
# The outline was frozen with the RTL, from the synthesized area at 54% utilization and an aspect of 1.3, in um.
# flow/outline.tcl sizes the die from the synthesized area only while these two are empty.
export CORE_UTILIZATION_TARGET = 54
export OUTLINE_ASPECT = 1.3
export OUTLINE_MARGIN = 1.08
export OUTLINE_WIDTH = 121.608
export OUTLINE_HEIGHT = 158.220
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/caqueta_dsp.pins
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Routing layers
# Signals use M2 to M7 and the clock M4 to M7. M8 and M9 carry only the supply.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export TIE_SEPARATION = 5

# Scan
# The flip-flops are swapped after the floorplan and stitched by location after global placement.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L

# Clock tree
# Timing repair waits for flow/post_cts.tcl, which first times the ports against the built tree. The tree is
# built of BUFx12-class cells on M4 to M7, with room in the skew limit for routing.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export CTS_ARGS = -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 50 -max_sink_slew 55

# Timing repair
# The SRAMs ask for 50 ps of hold at every corner, so hold is repaired at both corners with a margin for
# the extracted wires.
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# Global route
# Timing is reported at both corners on the global routes before detailed routing starts.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
