# ----------------------------------------------------------------------------
# grade.mk : tool commands of the speed grades
# ----------------------------------------------------------------------------

# The grades reuse every stage of flow.mk. Both differ in their layout
# settings, copied pins, skew schedule's place, and the ECO's rerouting of
# detours and second close round. The 1.2 GHz grade also has its own
# synthesis cell list.

# ==========================================================================
# Layout settings
# ==========================================================================

ORFS = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) \
       OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(FLOW_THREADS) \
       SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
       READ_BUS_LAYERS_TCL=$(abspath tools/read_bus_layers.tcl) \
       CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)' PIN_SOURCE_DEF=$(abspath $(PIN_SOURCE_DEF))

# ==========================================================================
# Final stage
# ==========================================================================

define run_final
	@mkdir -p $(FINAL_DIR)
	$(ORFS) $(ORFS_MADE) do-finish do-gds
	cp $(ORFS_RESULTS)/6_final.odb $(FINAL_DIR)/$(TOP).odb
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/$(TOP).v
	cp $(ORFS_RESULTS)/6_final.sdc $(FINAL_DIR)/$(TOP).sdc
	cp $(ORFS_RESULTS)/6_final.spef $(FINAL_DIR)/$(TOP).spef
	DB_IN=$(FINAL_DIR)/$(TOP).odb DEF_OUT=$(FINAL_DIR)/$(TOP).def $(EXPORT)
	$(STAGE_REPORT) STAGE_DB=6_final.odb STAGE_SPEF=$(abspath $(FINAL_DIR))/$(TOP).spef \
	  STAGE_REPORT_FILE=$(abspath $(FINAL_DIR))/report.txt \
	  SKEW_SCHEDULE_FILE=$(abspath $(SKEW_SCHEDULE)) > $(FINAL_DIR)/report.log 2>&1
	@cat $(FINAL_DIR)/report.txt
endef

# ==========================================================================
# ECO on the routed block
# ==========================================================================

# $(1) mode, $(2) name of its files
define eco_round_named
	$(ORFS) $(ORFS_MADE) run RUN_SCRIPT=$(abspath flow/extract.tcl) STAGE_DB=5_route.odb \
	  SPEF_OUT=$(abspath $(ECO_DIR))/$(2).spef > $(ECO_DIR)/extract_$(2).log 2>&1
	$(ORFS) $(ORFS_MADE) run RUN_SCRIPT=$(abspath flow/eco.tcl) ECO_MODE=$(1) \
	  ECO_SPEF=$(abspath $(ECO_DIR))/$(2).spef SHIFT_SDC_FILE=$(abspath $(SDC_SHIFT)) \
	  ECO_HOLD_OPTIONS='$(ECO_HOLD_OPTIONS)' > $(ECO_DIR)/eco_$(2).log 2>&1 || { tail -20 $(ECO_DIR)/eco_$(2).log; exit 1; }
	@grep -E "SRAM clock trim|ECO nets|^worst slack" $(ECO_DIR)/eco_$(2).log
	@grep "Number of violations" $(ECO_DIR)/eco_$(2).log | tail -1
endef

# Detoured wires are routed again ahead of the second close round.
define eco_reroute
	$(ORFS) $(ORFS_MADE) run RUN_SCRIPT=$(abspath flow/reroute.tcl) > $(ECO_DIR)/reroute.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/reroute.log; exit 1; }
	@grep -E "routed again|Still detoured|Violations left" $(ECO_DIR)/reroute.log
	@grep "Number of violations" $(ECO_DIR)/reroute.log | tail -1
endef

# A second close round repairs on the extracted wires what the close round
# met on estimates. The 1.2 GHz grade's shift round pads the registers
# behind the input ports more (ECO_PORT_HOLD_MARGIN), and the wires that it
# moves left R24's read paths 8 ps short once routed. In the 1.1 GHz grade
# of revision 3 (R30) two buffers of the close round's slew repair were
# routed with a detour and reached 368 and 334 ps of slew at SS, over the
# 320 ps limit, and in the 1.2 GHz grade (R32) one SRAM read bit missed
# setup by 44 ps on a detour along the south rows.
define run_eco
	@mkdir -p $(ECO_DIR)
	cp $(ROUTED_DIR)/$(TOP).odb $(ORFS_RESULTS)/5_route.odb
	: > $(ORFS_RESULTS)/eco_empty.sdc
	$(call eco_round,func)
	$(call eco_round,shift)
	$(call eco_round,close)
	$(call eco_reroute)
	$(call eco_round_named,close,close_again)
	cp $(ORFS_RESULTS)/5_route.odb $(ECO_DIR)/$(TOP).odb
endef

ifeq ($(GRADE),1200)

# ==========================================================================
# Synthesis
# ==========================================================================

# The layout may use every SLVT cell, synthesis none: its cell list bars
# them, so that SLVT goes only where the placed paths need it.
define run_synth
	@mkdir -p $(SYNTH_DIR)
	$(ORFS) print-SLOW_LIB_FILES print-DONT_USE_CELLS \
	  print-TIEHI_CELL_AND_PORT print-TIELO_CELL_AND_PORT > $(SYNTH_DIR)/flow_settings.txt
	sed -i '/^DONT_USE_CELLS: / s/$$/ *_ASAP7_75t_SL/' $(SYNTH_DIR)/flow_settings.txt
	SYNTH_DIR=$(abspath $(SYNTH_DIR)) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_SOURCES="$(abspath $(RTL))" SYNTH_SDC=$(abspath $(SDC_FUNC)) \
	SYNTH_SETTINGS=$(abspath $(SYNTH_DIR))/flow_settings.txt \
	  $(PINNED) $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]" $(SYNTH_DIR)/synth.log || true
	@! grep -E "nothing is named|names nothing" $(SYNTH_DIR)/synth.log
endef

# ==========================================================================
# Read paths of the placed block
# ==========================================================================

# SRAM read paths, read issue and alignment loop on the placed block, with
# estimated wires and the planned SRAM advance as an ideal latency
define run_read_paths_place
	@mkdir -p $(READ_PATHS_DIR)/place
	cp $(PLACE_DIR)/$(TOP).odb $(ORFS_RESULTS)/read_paths_place.odb
	cp $(PLACE_DIR)/$(TOP).sdc $(ORFS_RESULTS)/read_paths_place.sdc
	$(ORFS) $(ORFS_MADE) run RUN_SCRIPT=$(abspath flow/read_paths.tcl) STAGE_DB=read_paths_place.odb \
	  STAGE_SPEF= READ_PATHS_COUNT=20 READ_PATHS_REPORT=$(abspath $(READ_PATHS_DIR))/place/read_paths.txt \
	  READ_PATHS_NETS=$(abspath $(READ_PATHS_DIR))/place/read_path_nets.txt \
	  > $(READ_PATHS_DIR)/place/read_paths.log 2>&1 || { tail -20 $(READ_PATHS_DIR)/place/read_paths.log; exit 1; }
	@grep -E "^(Read|Alignment|Pointer)" -A3 $(READ_PATHS_DIR)/place/read_paths.txt | grep -E "^(Read|Align|Pointer)|^ +-?[0-9]" | head -60
endef

endif
