# ----------------------------------------------------------------------------
# config_1100.mk : layout settings of the 1.1 GHz grade
# ----------------------------------------------------------------------------

# Revision 3 at 1.1 GHz is laid out with release 1.2's settings. Only its
# pins are copied.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ==========================================================================
# Floorplan
# ==========================================================================

# Every signal pin is copied from release 1.2's placed DEF (PIN_SOURCE_DEF,
# set by the build) as the floorplan is made. The copies are firm, so the
# pin placer, which the stock flow still runs at placement, leaves them.
export FOOTPRINT_TCL        = $(FLOW_DIR)/pins_frozen.tcl
export PRE_IO_PLACEMENT_TCL =

# ==========================================================================
# Clock tree
# ==========================================================================

# The smallest clock buffer is BUFx8. With BUFx6f in the list the 1.2 GHz
# grade's tree of revision 3 grew to 12 levels and its latest register
# reached 375.5 ps at SS against 350 ps (R30). Without it the same
# placement gave 10 levels and 345.6 ps (R32), and this grade's tree of
# R30 stood at 349.9 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                  -buf_list "BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
                             BUFx24_ASAP7_75t_SL" $(CTS_TOOL_ARGS)
