# ----------------------------------------------------------------------------
# config_1100.mk : layout settings of the 1.1 GHz grade
# ----------------------------------------------------------------------------

# The 1.1 GHz grade is laid out with release 1.2's settings, but for its
# SLVT clock buffers and gates. Its pins are copied.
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

# Clock gates in SLVT, as in the 1.2 GHz grade, since an LVT gate's delay
# puts the registers behind it over the insertion target. The gates come
# from the SLVT sequential library, read at both corners, whose flops are
# barred so that only the gates are taken from it.
export SLVT_GATE_SS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
export SLVT_GATE_FF = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLVT_BUFFER_SS) $(SLVT_GATE_SS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLVT_BUFFER_FF) $(SLVT_GATE_FF) $(ADDITIONAL_LIBS)

override export DONT_USE_CELLS += DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL
export CLOCK_GATE_VT = SL
