# ----------------------------------------------------------------------------
# config.mk : layout settings of the fairmont_sar block
# ----------------------------------------------------------------------------

FLOW_DIR    := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)

# ==========================================================================
# Design
# ==========================================================================

export DESIGN_NAME     = fairmont_sar
export DESIGN_NICKNAME = fairmont_sar
export PLATFORM        = asap7
export SDC_FILE        = $(PROJECT_DIR)/constraints/fairmont_sar.func.sdc

# ==========================================================================
# Libraries and corners
# ==========================================================================

# LVT comes first, so flops, taps, ties and clock buffers are LVT. SLVT is
# left out until a path needs it.
export ASAP7_USE_VT = LVT RVT
export CORNER       = WC
export CORNERS      = slow fast

# SRAM views, the same typical ones at both corners
export SRAM_MACROS     = fakeram7_64x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Every flop must have a scan twin (SDFH), so DFFHQx4 and the falling-edge,
# asynchronous and latch cells are barred. The platform rewrites this list
# after the design's settings, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* \
                                 DFFL* DFFASRHQN* DHL* DLL* SDFL*

# ==========================================================================
# Floorplan
# ==========================================================================

# A 4:1 strip holding the SRAMs (19,017 um2) and the standard cells of the
# first full synthesis after the scan swap (12,770 um2) at 48%. Its edges
# lie on the 2.16 um grid shared by the rows (0.27 um) and the M4 tracks
# (0.048 um) of the SRAM pins, and its height leaves 0.24 um above the
# reassembly block.
export DIE_AREA  = 0 0 524.07 131.76
export CORE_AREA = 2.16 2.16 521.91 129.60

# Signal layers, M8 and M9 being power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SRAMs, pin channels and keep-outs. An 18 um channel leaves rows of 14 um
# between the halos, the shortest that still get taps.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export SRAM_PIN_CHANNEL    = 18
export WEST_END_WIDTH      = 15

# Scan swap and power grid
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

# ==========================================================================
# Placement
# ==========================================================================

# Pins by interface and edge
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# Global placement density
export PLACE_DENSITY = 0.55

# ==========================================================================
# Repair
# ==========================================================================

# Hold margin in ps, for the two corners' repairs
export HOLD_SLACK_MARGIN = 20

# ==========================================================================
# Reports
# ==========================================================================

# Power metals for the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
