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

# The stock flow runs with laypnr as its OpenROAD.
ORFS = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
       OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(FLOW_THREADS) \
       SYNTH_NETLIST_FILES=$(abspath $(NETLIST))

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
# Equivalence of the placed netlist with the RTL
# ==========================================================================

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD))/eqcheck

define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp $(PLACE_DIR)/$(TOP).v $(EQUIV_DIR)/in/placed.v
	cd $(EQUIV_DIR) && $(PINNED) $(SYNTH_TOOL) ref --top $(TOP) \
	  $(foreach lib,$(shell sed -n 's/^SLOW_LIB_FILES: //p' $(SYNTH_DIR)/flow_settings.txt),--lib $(lib)) \
	  --findings in/findings.txt -o in/ref.v $(abspath $(RTL)) > ref.log 2>&1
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
