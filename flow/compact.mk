# caqueta_dsp compact part flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))lp.mk

# Floorplan
# The compact part is release 1.4 in an outline of its own, sized at a higher starting utilization and the
# same aspect. The trials size the die from the synthesized area. The outline was frozen from the 67% trial,
# whose routed layout met every target, at 66.96% starting utilization: 15,386.8 um2, 80% of release 1.4's.
export CORE_UTILIZATION_TARGET = 67
export OUTLINE_WIDTH = 108.756
export OUTLINE_HEIGHT = 141.480
export PIN_ORDER_FILE = $(FLOW_DIR)/compact.pins

# Lane strips
# The lane regions are made before global placement, once the macros stand. The strips end 11.34 um below
# the bank row's halo, as in release 1.4, which leaves the crossbar band free, and the outer strips widen
# over the list SRAMs so that every strip holds the same free area.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export LANE_BAND_BOTTOM = 21.0
export LANE_CROSSBAR_BAND = 11.34
# The placement step drops the macro halo settings, so the strips read the halo from a setting of their own.
export LANE_MACRO_HALO = 2.16

# Placement
# Each outline places at its own utilization plus a fixed headroom, since one fixed density would stop
# the denser outlines. The lane strips fill about ten points above the core's utilization, and a headroom
# of 0.10 puts the target at that fill, so the lanes spread over their strips. Release 1.4's headroom, 0.13
# above its 48.98%, let the lanes crowd, and the trials ended global routing with 37 to 45 overflowing
# routing cells in the lane band.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/compact_density.tcl
export PLACE_DENSITY_ADDON = 0.10
# The placer swells cells where its global routes are congested, aiming by default at full capacity. With
# that aim the trials left 12 to 29 overflowing routing cells, most of them over the lanes' register banks,
# so the swelling aims at nine tenths of capacity.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# Power grid
# The straps keep release 1.4's widths and layers, at a pitch that divides the narrower core evenly.
export PDN_FIT_PITCH = 1
