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

