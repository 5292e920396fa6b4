# caqueta_dsp 800 MHz low-power part flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export BLOCK_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Libraries
# Regular threshold comes first, so it gives the flip-flops, taps and fill. Repair takes low or super-low
# threshold cells only where a path needs them.
export ASAP7_USE_VT = RVT LVT SLVT

# Ties
# The tie cells are those of synthesis. With the regular-threshold tie the floorplan split none of synthesis's
# low-threshold ties, buffer removal then merged the eight tied scan-out nets into one, and seven chains ended
# at nothing.
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H

# Floorplan
# The outline, pins and macros are release 1.1's, and each lane takes a strip as in release 1.2.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/grade_floorplan.tcl
export LANE_BAND_BOTTOM = 21.0
export LANE_BAND_TOP = 100.0

# Placement
# The placement hook of release 1.2, then a stop on any scan-out port that shares its net.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lp_place.tcl
export SPARE_SHARE_PCT = 1.2
# Timing-driven placement weights nets by slack but keeps none of its trial buffering. Kept, that buffering
# left 3,741 repair buffers in the routed layout, 0.26 mW of top-level logic on the workload by the sign-off's
# power run. Without it the routed layout holds 2,606 of them (0.09 mW) and 954 placement repair buffers
# (0.11 mW), meets setup by 25.3 ps against 18.1 ps, and its standard cells take 4.153 mW against 4.217 mW.
export GPL_KEEP_OVERFLOW = 0

# Scan order
# Each band is chained by columns of 15 um, to the nearest flip-flop, with a link to another clock net counted
# 10 um longer. Chained by x, the bands of the routed layout took 35.5 mm of scan links, 4,541 of them between
# two clock nets, which carried 1,767 buffers on the scan inputs, and both the wires and the buffers switch with
# the functional outputs that the scan inputs share. By columns the stitch makes 641 such links, the tree's
# hold repair adds 275 buffers against 978, and the standard cells take 4.134 mW against 4.153 mW.
export SCAN_ORDER = nearest
export SCAN_COLUMN_UM = 15
export SCAN_CLOCK_PENALTY_UM = 10

# Clock tree
# BUFx16f at the root and BUFx2 to BUFx16f below. The skew aim leaves the tree builder the room that it asks for
# beside its routing reserve (67 ps), within the 80 ps limit, so that it adds no balancing buffers the limit
# does not need. Leaf clusters may take up to 30 sinks within 60 um, against 14 sinks on average before, though
# the builder kept about as many leaf buffers. The ungated trunk delays each of the link's gates to the lanes'
# deeper branches through chains of one-load buffers, which switch in every cycle, so BUFx2 and BUFx4f are
# listed for them: the trunk took 0.156 mW with 28 BUFx2 in it, against 0.201 mW without.
export PRE_CTS_TCL = $(FLOW_DIR)/lp_cts.tcl
export CTS_ARGS = -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 70 -max_sink_slew 55 -sink_clustering_size 30 -sink_clustering_max_diameter 60

# Timing repair
# Repair aims at zero, as in release 1.1, since a setup margin of 10 ps upsized 800 flip-flops after the tree.
# Hold keeps 3 ps beyond the constraints' 10 ps uncertainty, against 15 ps in the other releases. Sign-off has
# read hold 0.2 to 1.2 ps below the flow's final report (releases 1.0 and 1.2, and release 1.4's run 7). With the
# scan order the margin changed the tree's hold buffers little (274 against 275), and the standard cells took
# 4.117 mW. The ECO stage mends what extraction takes.
export HOLD_SLACK_MARGIN = 3

# Power recovery after the clock tree
# The flow's own recovery at global route stops on a power report that names no corner, so the tree stage's
# hook recovers power on paths with slack instead.
export POST_CTS_TCL = $(FLOW_DIR)/lp_post_cts.tcl
export LP_RECOVER_POWER_PCT = 50
