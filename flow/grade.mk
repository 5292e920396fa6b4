# caqueta_dsp 1 GHz speed grade flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/grade_func.sdc
export BLOCK_SDC_FILE = $(PROJECT_DIR)/constraints/grade_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# The outline, pins and macros are release 1.1's. Each lane gets an inclusive region, a strip of a quarter
# of the core width between the crossbar band and the queue band, in um above the core's south edge.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/grade_floorplan.tcl
export LANE_BAND_BOTTOM = 21.0
export LANE_BAND_TOP = 100.0

# Placement
# Spare cells are added after the scan chains are stitched, so that no chain takes them. Repair adds about
# a sixth to the logic cells after global placement, so the spares take 1.2% of the count there to end near
# 1% of the final layout's.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/grade_place.tcl
export SPARE_SHARE_PCT = 1.2

# Timing repair
# Repair aims past zero at every stage, so that routing and extraction do not eat the last picoseconds.
export SETUP_SLACK_MARGIN = 20
