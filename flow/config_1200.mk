# ----------------------------------------------------------------------------
# config_1200.mk : layout settings of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# Outline, pins, grid, scan and tree are the 1.1 GHz block's. Only what the
# shorter period asks for is set again below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ==========================================================================
# Design
# ==========================================================================

export SDC_FILE = $(PROJECT_DIR)/constraints/fairmont_sar_1200.func.sdc

# ==========================================================================
# Libraries and corners
# ==========================================================================

# Every SLVT cell is offered to the layout's timing repair, which swaps the
# cells of failing paths to it. Synthesis still maps to LVT and RVT alone,
# so that SLVT goes only where a placed path needs it (at most 25% of the
# cells). The platform adds the SLVT LEF, GDS and Liberty itself, so the
# buffer library that the 1.1 GHz block reads for its tree is left out.
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  =
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* \
                                 DFFL* DFFASRHQN* DHL* DLL* SDFL*

# The platform adds the RVT and SLVT fill to the LVT fill given here.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L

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

# Clock gates in SLVT: R21's latest register, behind a gate, reached
# 350.2 ps against the 350 ps insertion target with LVT gates.
export CLOCK_GATE_VT = SL

# The smallest clock buffer is BUFx8. With BUFx6f in the list revision 3's
# tree grew to 12 levels and its latest register reached 375.5 ps at SS
# (R30). Without it the same placement gave 10 levels and 345.6 ps (R32).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                  -buf_list "BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
                             BUFx24_ASAP7_75t_SL" $(CTS_TOOL_ARGS)

# ==========================================================================
# ECO on the routed block
# ==========================================================================

# Registers behind the input ports get 15 ps more hold uncertainty in the
# shift round, as at the tree. On R22 sign-off read cin_data[211] into
# u_ingress.in_data[211] at -0.2 ps in shift mode at FF, where the flow's
# shift round had every end at 14.2 ps or more: sign-off's reference
# register for the tester's inputs sat earlier in the tree than the flow's.
export ECO_PORT_HOLD_MARGIN = 15
