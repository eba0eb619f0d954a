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

# The large SLVT buffers build the clock tree, which misses its insertion
# target with LVT ones. Only their library of buffers and inverters is read.
export SLVT_BUFFER_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export SLVT_BUFFER_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export SLVT_BUFFER_SS  = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
export SLVT_BUFFER_FF  = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz

export ADDITIONAL_LEFS += $(SLVT_BUFFER_LEF)
export ADDITIONAL_GDS   = $(SLVT_BUFFER_GDS)

# Gaps beside SLVT buffers need SLVT fill to keep the implant whole. The
# platform adds the RVT fill to this list.
export FILL_CELLS = $(foreach flavour,L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) \
                      DECAPx1_ASAP7_75t_$(flavour) DECAPx2_ASAP7_75t_$(flavour) DECAPx4_ASAP7_75t_$(flavour) \
                      DECAPx6_ASAP7_75t_$(flavour) DECAPx10_ASAP7_75t_$(flavour))
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SLVT_BUFFER_SS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SLVT_BUFFER_FF) $(ADDITIONAL_LIBS)

# Every flop must have a scan twin (SDFH), so DFFHQx4 and the falling-edge,
# asynchronous and latch cells are barred, and of the SLVT cells only the
# buffers from x6 up stay. The platform rewrites this list after the
# design's settings, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* \
                                 DFFL* DFFASRHQN* DHL* DLL* SDFL* \
                                 INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL \
                                 BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL \
                                 BUFx4*_ASAP7_75t_SL BUFx5_ASAP7_75t_SL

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

# Repeaters at the deskew SRAM read pins, and halfway along runs of more
# than READ_BUS_SPAN um, placed before the first repair, with the runs
# behind them on M4 to M7. The mode ports are free during that repair.
export PRE_RESIZE_TCL  = $(FLOW_DIR)/resize_pre.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize_post.tcl
export READ_BUS_MACRO  = fakeram7_64x256
export READ_BUS_BUFFER = BUFx6f_ASAP7_75t_L
export READ_BUS_LAYERS = M4-M7
export READ_BUS_SPAN   = 120

# Plane port registers fenced near their pins, and scan chains stitched on
# the first full placement
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/port_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_PORT_GATE        = AND2x4_ASAP7_75t_L
export SCAN_PORT_BUFFER      = BUFx4_ASAP7_75t_L

# ==========================================================================
# Clock tree
# ==========================================================================

# The tree is built with the SRAM clock pins taken off, which are then hung
# on the register tree with the planned advance. Timing is repaired after
# the constraints are read again against the built tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE           = $(SDC_FILE)

# Leaf clusters of up to 30 sinks within 60 um take a level off the large
# gated groups (518 egress flops over 160 x 96 um behind one gate), which
# set the tree's latency. CTS_TOOL_ARGS holds the layout tool's own options
# for the tree (tools/).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                  -buf_list "BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                             BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" $(CTS_TOOL_ARGS)

# The scan clock line to the root, the delay buffers that bring the clk_reg
# tree level with clk_core for shift mode, and the extra hold uncertainty
# of the registers behind input ports, in ps
export SCAN_CLOCK_BUFFER  = BUFx12f_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER = BUFx6f_ASAP7_75t_SL
export PORT_HOLD_MARGIN   = 15

# Trunk wires go on M5 and above, and are estimated as M5.
export MIN_CLK_ROUTING_LAYER = M5
export CLOCK_WIRE_LAYER      = M5

# SRAM clock advance by macro, in ps at the slow and fast corners. The
# deskew SRAMs run early because hold into their inputs misses at the fast
# corner without it (R7: 16 to 25 ps with about 30 ps of advance), and
# their read paths cross the strip. The reassembly SRAMs keep over 400 ps on
# their reads and over 14 ps of input hold without an advance, so they sit
# at the mean register arrival. Each SRAM has a small buffer at its tap and
# a large one at its pin.
export SRAM_CLOCK_ADVANCE    = fakeram7_64x256:50:27 fakeram_256x128:0:0
export SRAM_CLOCK_TOLERANCE  = 15
export SRAM_TAP_BUFFER       = BUFx6f_ASAP7_75t_SL
export SRAM_PIN_BUFFERS      = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
                               BUFx24_ASAP7_75t_SL

# ==========================================================================
# Repair
# ==========================================================================

# Hold margin in ps, for the two corners' repairs, and a tenth of each slew
# limit kept in hand, since a net just under it at global route came out
# over it once extracted
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN       = 10

# Delay cells that hold repair may use, though the platform's pattern for
# weak cells (*xp*) bars them. They give more delay per area than a buffer.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ==========================================================================
# ECO on the routed block
# ==========================================================================

# Hold margin in ps of the repair on extracted wires. Only ends under it
# are padded (ECO_HOLD_OPTIONS from the tool settings), so that the edits,
# and the wires they break, stay few. On R9's worst func hold ends at FF,
# sign-off read 0.5 to 1.1 ps less than the flow. In shift mode the
# clk_reg registers reach clk_scan through a line of delay buffers and the
# clk_core registers through the scan clock line, and on R13's worst shift
# path at FF (request_wdata[1] to acc_wdata[1]) sign-off read 6.3 ps less
# than the flow (-2.7 against +3.6 ps), so the shift round keeps more. On
# R14's routed block this took sign-off's shift hold at FF from +2.8 to
# +12.2 ps for 34 more buffers (R15).
export ECO_HOLD_MARGIN       = 5
export ECO_SHIFT_HOLD_MARGIN = 14

# Setup margin in ps of the repair on extracted wires, a little over the
# difference seen between the flow's extraction and sign-off's
export ECO_SETUP_MARGIN = 5

# ==========================================================================
# Reports
# ==========================================================================

# Power metals for the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
