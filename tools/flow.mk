# ----------------------------------------------------------------------------
# flow.mk : synthesis, layout and equivalence tool commands
# ----------------------------------------------------------------------------

# ==========================================================================
# Tools and threads
# ==========================================================================

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := $(shell command -v laypnr)
EQUIV_TOOL   := eqcheck

# One flow run takes eight threads, pinned, to share the machine fairly.
FLOW_CPUS    ?= 0-7
FLOW_THREADS ?= 8
PINNED       := taskset -c $(FLOW_CPUS)

ORFS_WORK    := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/base
ORFS_LOGS    := $(ORFS_WORK)/logs/asap7/$(TOP)/base

# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# and its bound holds a reserve for routing (47 ps here). R9's tree had
# 34 ps of skew at SS when built and 55 ps once routed. A bound of 30 ps,
# below the reserve, made R13's tree 27 ps later than a bound of 56 ps did
# on the same placement (336.8 against 313.9 ps at the latest register at
# SS), which the builder names as the bound that leaves room.
CTS_TOOL_ARGS := -max_skew 56

# The stock flow runs with laypnr as its OpenROAD.
ORFS = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
       OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(FLOW_THREADS) \
       SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
       READ_BUS_LAYERS_TCL=$(abspath tools/read_bus_layers.tcl) \
       CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)'

# A layout database goes out as DEF and Verilog, which every other tool reads.
EXPORT = $(PINNED) $(LAYOUT_TOOL) -exit -no_init flow/export.tcl

# ==========================================================================
# Synthesis
# ==========================================================================

# Libraries, barred cells and tie cells come from the layout settings, so
# both stages map to the same cells.
define run_synth
	@mkdir -p $(SYNTH_DIR)
	$(ORFS) print-SLOW_LIB_FILES print-DONT_USE_CELLS \
	  print-TIEHI_CELL_AND_PORT print-TIELO_CELL_AND_PORT > $(SYNTH_DIR)/flow_settings.txt
	SYNTH_DIR=$(abspath $(SYNTH_DIR)) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_SOURCES="$(abspath $(RTL))" SYNTH_SDC=$(abspath $(SDC_FUNC)) \
	SYNTH_SETTINGS=$(abspath $(SYNTH_DIR))/flow_settings.txt \
	  $(PINNED) $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]" $(SYNTH_DIR)/synth.log || true
	@! grep -E "nothing is named|names nothing" $(SYNTH_DIR)/synth.log
endef

# ==========================================================================
# Size by unit
# ==========================================================================

# $(1) run folder, $(2) constraints, $(3) extra settings
define unit_synth
	@mkdir -p $(UNITS_DIR)/$(1)
	SYNTH_DIR=$(abspath $(UNITS_DIR))/$(1) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_SOURCES="$(abspath $(RTL))" SYNTH_SDC=$(abspath $(2)) SYNTH_PARAMETERS=NUM_FLOWS=$(NUM_FLOWS) \
	SYNTH_SETTINGS=$(abspath $(UNITS_DIR))/flow_settings.txt $(3) \
	  $(PINNED) $(SYNTH_TOOL) tools/synth.tcl > $(UNITS_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(UNITS_DIR)/$(1)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(UNITS_DIR)/$(1)/synth.log || true
	@! grep -E "nothing is named|names nothing" $(UNITS_DIR)/$(1)/synth.log
endef

# The block is built twice at NUM_FLOWS flows: flat, as the layout takes it,
# and with every module kept in place for the count by unit. Cells inside a
# kept module are named with a slash, so the constraints' cell names are
# rewritten to match.
define run_unit_sizes
	@mkdir -p $(UNITS_DIR)
	$(ORFS) print-SLOW_LIB_FILES print-DONT_USE_CELLS \
	  print-TIEHI_CELL_AND_PORT print-TIELO_CELL_AND_PORT > $(UNITS_DIR)/flow_settings.txt
	sed -E '/^ *#/! s/\<(u_[a-z_]+)\./\1\//g' $(SDC_FUNC) > $(UNITS_DIR)/units.sdc
	$(call unit_synth,flat,$(SDC_FUNC),)
	$(call unit_synth,units,$(UNITS_DIR)/units.sdc,SYNTH_KEEP_UNITS=1)
endef

# ==========================================================================
# Floorplan and placement
# ==========================================================================

# The stock flow reruns synthesis unless told that its netlist is made.
ORFS_MADE = -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

define run_floorplan
	@mkdir -p $(ORFS_RESULTS) $(FLOORPLAN_DIR)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) $(ORFS_MADE) do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(FLOORPLAN_DIR)/$(TOP).odb
	DB_IN=$(FLOORPLAN_DIR)/$(TOP).odb DEF_OUT=$(FLOORPLAN_DIR)/$(TOP).def $(EXPORT)
endef

define run_place
	@mkdir -p $(PLACE_DIR)
	$(ORFS) $(ORFS_MADE) do-place do-3_6_place_repair_timing
	DB_IN=$(ORFS_RESULTS)/3_3_place_gp.odb DEF_OUT=$(PLACE_DIR)/$(TOP).global.def $(EXPORT)
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(PLACE_DIR)/$(TOP).odb
	cp $(ORFS_RESULTS)/3_place.sdc $(PLACE_DIR)/$(TOP).sdc
	cp $(ORFS_RESULTS)/scan_chains.txt $(PLACE_DIR)/$(TOP).scan_chains.txt
	DB_IN=$(PLACE_DIR)/$(TOP).odb DEF_OUT=$(PLACE_DIR)/$(TOP).def \
	  VERILOG_OUT=$(PLACE_DIR)/$(TOP).v $(EXPORT)
	rm -f $(PLACE_DIR)/timing.rpt
	$(ORFS) $(ORFS_MADE) run RUN_SCRIPT=$(abspath flow/report_place.tcl) \
	  PLACE_TIMING_REPORT=$(abspath $(PLACE_DIR))/timing.rpt > $(PLACE_DIR)/report_place.log 2>&1
	@head -8 $(PLACE_DIR)/timing.rpt
	@! grep -E "unconstrained endpoint|Error|ERROR" $(PLACE_DIR)/report_place.log
endef

# A first global route of the placed block, for congestion only
define run_route_probe
	@mkdir -p $(ROUTE_DIR)
	$(ORFS) $(ORFS_MADE) run RUN_SCRIPT=$(abspath flow/route_probe.tcl) \
	  ROUTE_PROBE_DIR=$(abspath $(ROUTE_DIR)) > $(ROUTE_DIR)/route_probe.log 2>&1
	@sed -n '/Final congestion report/,/Total wirelength/p' $(ROUTE_DIR)/route_probe.log
endef

# ==========================================================================
# Clock tree, routing and final views
# ==========================================================================

# Timing, clocks and cells of a saved stage, read in a session of its own
STAGE_REPORT = $(ORFS) $(ORFS_MADE) run RUN_SCRIPT=$(abspath flow/report_stage.tcl)

define run_cts
	@mkdir -p $(CTS_DIR)
	$(ORFS) $(ORFS_MADE) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $(CTS_DIR)/$(TOP).odb
	cp $(ORFS_RESULTS)/4_cts.sdc $(CTS_DIR)/$(TOP).sdc
	cp $(ORFS_RESULTS)/scan_chains.txt $(CTS_DIR)/$(TOP).scan_chains.txt
	$(STAGE_REPORT) STAGE_DB=4_cts.odb STAGE_REPORT_FILE=$(abspath $(CTS_DIR))/report.txt \
	  > $(CTS_DIR)/report.log 2>&1
	@cat $(CTS_DIR)/report.txt
endef

# Detailed routing starts only from a global route without overflow.
define run_global_route
	@mkdir -p $(GRT_DIR)
	$(ORFS) $(ORFS_MADE) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $(GRT_DIR)/$(TOP).odb
	cp $(ORFS_REPORTS)/congestion.rpt $(GRT_DIR)/congestion.rpt
	DB_IN=$(GRT_DIR)/$(TOP).odb DEF_OUT=$(GRT_DIR)/$(TOP).def $(EXPORT)
	@grep -E "^(Total|M[0-9])" $(ORFS_LOGS)/5_1_grt.log | tail -9
	@grep -E "^(tns|wns|worst slack)" $(ORFS_REPORTS)/5_global_route.rpt || true
	@! grep -q "overflow" $(GRT_DIR)/congestion.rpt
endef

define run_route
	@mkdir -p $(ROUTED_DIR)
	$(ORFS) $(ORFS_MADE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $(ROUTED_DIR)/$(TOP).odb
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(ROUTED_DIR)/drc.rpt
	cp $(ORFS_REPORTS)/drt_antennas.log $(ROUTED_DIR)/antennas.log
	@grep -c violation $(ROUTED_DIR)/drc.rpt || true
endef

# laypnr's hold repair also pads ends that meet the margin narrowly;
# -hold_missed_only pads only the ends under it. R11's func and close rounds
# padded 3,439 and 340 buffers with no end missing hold.
ECO_HOLD_OPTIONS := -hold_missed_only

# The ECO starts from the routed database each time. Each round, in mode
# func, then shift, then func again to close, reads the parasitics extracted
# from the database before it in a session of its own.
define eco_round
	$(ORFS) $(ORFS_MADE) run RUN_SCRIPT=$(abspath flow/extract.tcl) STAGE_DB=5_route.odb \
	  SPEF_OUT=$(abspath $(ECO_DIR))/$(1).spef > $(ECO_DIR)/extract_$(1).log 2>&1
	$(ORFS) $(ORFS_MADE) run RUN_SCRIPT=$(abspath flow/eco.tcl) ECO_MODE=$(1) \
	  ECO_SPEF=$(abspath $(ECO_DIR))/$(1).spef SHIFT_SDC_FILE=$(abspath $(SDC_SHIFT)) \
	  ECO_HOLD_OPTIONS='$(ECO_HOLD_OPTIONS)' > $(ECO_DIR)/eco_$(1).log 2>&1 || { tail -20 $(ECO_DIR)/eco_$(1).log; exit 1; }
	@grep -E "SRAM clock trim|ECO nets|^worst slack" $(ECO_DIR)/eco_$(1).log
	@grep "Number of violations" $(ECO_DIR)/eco_$(1).log | tail -1
endef

define run_eco
	@mkdir -p $(ECO_DIR)
	cp $(ROUTED_DIR)/$(TOP).odb $(ORFS_RESULTS)/5_route.odb
	: > $(ORFS_RESULTS)/eco_empty.sdc
	$(call eco_round,func)
	$(call eco_round,shift)
	$(call eco_round,close)
	cp $(ORFS_RESULTS)/5_route.odb $(ECO_DIR)/$(TOP).odb
endef

# The database and DEF are written before extraction, which drops the
# router's patches from the session.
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
	  SKEW_SCHEDULE_FILE=$(abspath runs)/$(TOP)_skew_schedule.rst > $(FINAL_DIR)/report.log 2>&1
	@cat $(FINAL_DIR)/report.txt
endef

# SRAM read paths and the alignment loop on the routed block, with the
# parasitics that the ECO's first round extracted before its edits
define run_read_paths
	@mkdir -p $(READ_PATHS_DIR)
	cp $(ROUTED_DIR)/$(TOP).odb $(ORFS_RESULTS)/read_paths.odb
	cp $(ORFS_RESULTS)/5_route.sdc $(ORFS_RESULTS)/read_paths.sdc
	$(ORFS) $(ORFS_MADE) run RUN_SCRIPT=$(abspath flow/read_paths.tcl) STAGE_DB=read_paths.odb \
	  STAGE_SPEF=$(abspath $(ECO_DIR))/func.spef READ_PATHS_COUNT=20 \
	  READ_PATHS_REPORT=$(abspath $(READ_PATHS_DIR))/read_paths.txt \
	  READ_PATHS_NETS=$(abspath $(READ_PATHS_DIR))/read_path_nets.txt > $(READ_PATHS_DIR)/read_paths.log 2>&1 \
	  || { tail -20 $(READ_PATHS_DIR)/read_paths.log; exit 1; }
	DB_IN=$(ROUTED_DIR)/$(TOP).odb DEF_OUT=$(READ_PATHS_DIR)/$(TOP).def $(EXPORT)
	@grep -A3 "^Read paths of g_rx" $(READ_PATHS_DIR)/read_paths.txt | grep -E "^Read|^ +-?[0-9]" | head -20
endef

# ==========================================================================
# Hand-off views
# ==========================================================================

# Each corner's timing model is written in a session that loads that corner
# alone. The abstract comes with the slow one.
define view_session
	$(ORFS) $(ORFS_MADE) run RUN_SCRIPT=$(abspath flow/views.tcl) CORNERS=$(1) \
	  VIEW_SDC=$(abspath $(VIEWS_DIR))/$(TOP).view.sdc VIEW_SPEF=$(abspath $(FINAL_DIR))/$(TOP).spef \
	  VIEW_DIR=$(abspath $(VIEWS_DIR)) $(2) > $(VIEWS_DIR)/views_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }
endef

# ==========================================================================
# Equivalence of the placed netlist with the RTL
# ==========================================================================

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level down. The scan
# outputs, tied low in the RTL and stitched in the layout, are taken off
# both sides, and scan_en is held low.
EQUIV_DIR = $(realpath $(BUILD))/eqcheck

define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	perl -0pe 's/\bscan_out,\s*//; s/,\s*scan_out\)/)/; s/\boutput (\[\d+:0\] )?scan_out;/wire $$1scan_out;/' \
	  $(PLACE_DIR)/$(TOP).v > $(EQUIV_DIR)/in/placed.v
	cd $(EQUIV_DIR) && $(PINNED) $(SYNTH_TOOL) ref --top $(TOP) \
	  $(foreach lib,$(shell sed -n 's/^SLOW_LIB_FILES: //p' $(SYNTH_DIR)/flow_settings.txt),--lib $(lib)) \
	  --remove-port scan_out --findings in/findings.txt -o in/ref.v $(abspath $(RTL)) > ref.log 2>&1
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/placed.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(TOP)" \
	  "verilog_design2_top: $(TOP)" \
	  "liberty_files: [$(shell sed -n 's/^SLOW_LIB_FILES: //p' $(SYNTH_DIR)/flow_settings.txt | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk_core, clk_reg, clk_scan]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: [in/stages]" \
	  "threads: $(FLOW_THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(PINNED) $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

# ==========================================================================
# Views for tools that read DEF
# ==========================================================================

layout_lefs = $(shell $(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')

# ==========================================================================
# Revision 2 ECO
# ==========================================================================

# The patched RTL, synthesised as the frozen RTL was
define run_rev2_synth
	@mkdir -p $(REV2_SYNTH_DIR)
	$(ORFS) print-SLOW_LIB_FILES print-DONT_USE_CELLS \
	  print-TIEHI_CELL_AND_PORT print-TIELO_CELL_AND_PORT > $(REV2_SYNTH_DIR)/flow_settings.txt
	SYNTH_DIR=$(abspath $(REV2_SYNTH_DIR)) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_SOURCES="$(abspath $(REV2_RTL))" SYNTH_SDC=$(abspath $(SDC_FUNC)) \
	SYNTH_SETTINGS=$(abspath $(REV2_SYNTH_DIR))/flow_settings.txt \
	  $(PINNED) $(SYNTH_TOOL) tools/synth.tcl > $(REV2_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(REV2_SYNTH_DIR)/synth.log; exit 1; }
	@! grep -E "nothing is named|names nothing" $(REV2_SYNTH_DIR)/synth.log
endef

# The ECO script runs on a copy of the frozen routed block in a work folder
# of its own, followed by the stock final stage and GDS merge.
REV2_ORFS_WORK     = $(abspath $(REV2_DIR))/orfs
REV2_ORFS_RESULTS  = $(REV2_ORFS_WORK)/results/asap7/$(TOP)/base
REV2_ORFS_REPORTS  = $(REV2_ORFS_WORK)/reports/asap7/$(TOP)/base
REV2_ORFS = $(ORFS) WORK_HOME=$(REV2_ORFS_WORK) \
            -o $(REV2_ORFS_RESULTS)/1_2_yosys.v -o $(REV2_ORFS_RESULTS)/1_2_yosys.sdc

define run_rev2_layout
	@mkdir -p $(REV2_ORFS_RESULTS) $(REV2_FINAL_DIR)
	cp $(FINAL_DIR)/$(TOP).odb $(REV2_ORFS_RESULTS)/5_route.odb
	cp $(ORFS_RESULTS)/5_route.sdc $(REV2_ORFS_RESULTS)/5_route.sdc
	$(REV2_ORFS) run RUN_SCRIPT=$(abspath eco/rev2/rev2.tcl) REV2_SPEF=$(abspath $(FINAL_DIR))/$(TOP).spef \
	  > $(REV2_FINAL_DIR)/rev2.log 2>&1 || { tail -20 $(REV2_FINAL_DIR)/rev2.log; exit 1; }
	@grep -E "^Revision 2|^worst slack" $(REV2_FINAL_DIR)/rev2.log
	@grep "Number of violations" $(REV2_FINAL_DIR)/rev2.log | tail -1
	$(REV2_ORFS) do-finish do-gds > $(REV2_FINAL_DIR)/final.log 2>&1 || { tail -20 $(REV2_FINAL_DIR)/final.log; exit 1; }
	cp $(REV2_ORFS_RESULTS)/6_final.odb $(REV2_FINAL_DIR)/$(TOP).odb
	cp $(REV2_ORFS_RESULTS)/6_final.gds $(REV2_FINAL_DIR)/$(TOP).gds
	cp $(REV2_ORFS_RESULTS)/6_final.v $(REV2_FINAL_DIR)/$(TOP).v
	cp $(REV2_ORFS_RESULTS)/6_final.sdc $(REV2_FINAL_DIR)/$(TOP).sdc
	cp $(REV2_ORFS_RESULTS)/6_final.spef $(REV2_FINAL_DIR)/$(TOP).spef
	DB_IN=$(REV2_FINAL_DIR)/$(TOP).odb DEF_OUT=$(REV2_FINAL_DIR)/$(TOP).def $(EXPORT)
	$(REV2_ORFS) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) STAGE_DB=6_final.odb \
	  STAGE_SPEF=$(abspath $(REV2_FINAL_DIR))/$(TOP).spef STAGE_REPORT_FILE=$(abspath $(REV2_FINAL_DIR))/report.txt \
	  SKEW_SCHEDULE_FILE=$(abspath $(REV2_FINAL_DIR))/$(TOP)_skew_schedule.rst > $(REV2_FINAL_DIR)/report.log 2>&1
	@cat $(REV2_FINAL_DIR)/report.txt
endef
