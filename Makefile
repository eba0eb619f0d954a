# ----------------------------------------------------------------------------
# Makefile : build and checks of the fairmont_sar block
# ----------------------------------------------------------------------------

TOP := fairmont_sar

# The speed grades (make GRADE=1100 ... and make GRADE=1200 ...) lay out
# revision 6's RTL, each in a build folder of its own. The 1.1 GHz grade
# keeps release 1.2's constraints and layout settings, and the 1.2 GHz grade
# has its own. Without GRADE, make builds release 1.2 and revision 2.
GRADE ?=
LEVEL := $(TOP)$(if $(GRADE),_$(GRADE))
OUT   := build$(if $(GRADE),/grade_$(GRADE))

BUILD  := $(OUT)/flow
STAMPS := $(BUILD)/stamps

RTL_SOURCES := rtl/sar_pkg.sv $(filter-out rtl/sar_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL         := $(if $(GRADE),$(addprefix build/rev6/src/,$(RTL_SOURCES)),$(RTL_SOURCES))
SDC_LEVEL   := $(if $(filter 1100,$(GRADE)),$(TOP),$(LEVEL))
SDC_FUNC    := constraints/$(SDC_LEVEL).func.sdc
SDC_SHIFT   := constraints/$(SDC_LEVEL).shift.sdc

# Layout settings, and the files that every stage's inputs count
FLOW_CONFIG       := flow/config$(if $(GRADE),_$(GRADE)).mk
FLOW_CONFIG_FILES := flow/config.mk $(if $(GRADE),$(FLOW_CONFIG) tools/grade.mk)
SYNTH_AFTER       := $(if $(GRADE),rev6-source)

# The grades' signal pins are copied from release 1.2's placed DEF.
PIN_SOURCE_DEF := $(if $(GRADE),build/flow/place/$(TOP).def)

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place
ROUTE_DIR     := $(BUILD)/route_probe
NETLIST       := $(SYNTH_DIR)/$(TOP).v

SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml

include tools/flow.mk
include tools/views.mk
include tools/sim.mk
ifneq ($(GRADE),)
include tools/grade.mk
endif

.PHONY: synth floorplan place congestion equivalence early floorplan-check floorplan-check-selftest \
        picture FORCE

# ==========================================================================
# Stages
# ==========================================================================

# Each stage keeps a stamp with the hash of its inputs, and reruns only when
# that hash changes. Dates of files play no part.
define input_hash
$(STAMPS)/$(1).hash: FORCE $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

synth: $(STAMPS)/synth
floorplan: $(STAMPS)/floorplan

ifneq ($(GRADE),)
$(PIN_SOURCE_DEF):
	@echo "the grades' pins come from release 1.2's placed DEF, $@: run make place first"; exit 1
endif
place: $(STAMPS)/place

$(eval $(call input_hash,synth,$(RTL) $(SDC_FUNC) tools/synth.tcl $(FLOW_CONFIG_FILES),$(SYNTH_AFTER)))
$(STAMPS)/synth: $(STAMPS)/synth.hash
	$(run_synth)
	cp $< $@

$(eval $(call input_hash,floorplan,$(NETLIST) $(SDC_FUNC) $(FLOW_CONFIG_FILES) \
  flow/macro_place.tcl flow/scan_swap.tcl flow/pdn.tcl flow/export.tcl $(if $(GRADE),flow/pins_frozen.tcl \
  $(PIN_SOURCE_DEF)),$(STAMPS)/synth $(PIN_SOURCE_DEF)))
$(STAMPS)/floorplan: $(STAMPS)/floorplan.hash
	$(run_floorplan)
	cp $< $@

$(eval $(call input_hash,place,$(STAMPS)/floorplan $(FLOW_CONFIG_FILES) flow/pins.tcl tools/flow.mk \
  flow/port_regions.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/read_bus.tcl flow/clock_arrivals.tcl \
  flow/resize_pre.tcl flow/resize_post.tcl flow/mode_ports.tcl tools/read_bus_layers.tcl flow/report_place.tcl,$(STAMPS)/floorplan))
$(STAMPS)/place: $(STAMPS)/place.hash
	$(run_place)
	cp $< $@

# ==========================================================================
# Size by unit
# ==========================================================================

# Cells and flops of each unit, and the total of the flat netlist, at
# NUM_FLOWS flows (32 to 48 accepted)
NUM_FLOWS ?= 32
UNITS_DIR  = $(BUILD)/unit_sizes/flows_$(NUM_FLOWS)

.PHONY: unit-sizes
unit-sizes:
	$(run_unit_sizes)
	@echo "By unit, $(NUM_FLOWS) flows:"
	@python3 scripts/unit_cells.py --top $(TOP) $(UNITS_DIR)/units/$(TOP).v
	@echo "Flat netlist, $(NUM_FLOWS) flows:"
	@python3 scripts/unit_cells.py --top $(TOP) $(UNITS_DIR)/flat/$(TOP).v | tail -1

# ==========================================================================
# Clock tree, routing and final views
# ==========================================================================

CTS_DIR    := $(BUILD)/cts
GRT_DIR    := $(BUILD)/global_route
ROUTED_DIR := $(BUILD)/route
ECO_DIR    := $(BUILD)/eco
FINAL_DIR  := $(BUILD)/final

.PHONY: cts global-route route eco final route-pictures signoff-layout

cts: $(STAMPS)/cts
global-route: $(STAMPS)/global_route
route: $(STAMPS)/route
eco: $(STAMPS)/eco
final: $(STAMPS)/final

$(eval $(call input_hash,cts,$(STAMPS)/place $(FLOW_CONFIG_FILES) $(SDC_FUNC) flow/cts_setup.tcl \
  flow/cts_repair.tcl flow/sram_clocks.tcl flow/scan_order.tcl flow/scan_procs.tcl flow/clock_arrivals.tcl \
  flow/report_stage.tcl,$(STAMPS)/place))
$(STAMPS)/cts: $(STAMPS)/cts.hash
	$(run_cts)
	cp $< $@

$(eval $(call input_hash,global_route,$(STAMPS)/cts $(FLOW_CONFIG_FILES),$(STAMPS)/cts))
$(STAMPS)/global_route: $(STAMPS)/global_route.hash
	$(run_global_route)
	cp $< $@

$(eval $(call input_hash,route,$(STAMPS)/global_route $(FLOW_CONFIG_FILES),$(STAMPS)/global_route))
$(STAMPS)/route: $(STAMPS)/route.hash
	$(run_route)
	cp $< $@

$(eval $(call input_hash,eco,$(STAMPS)/route $(FLOW_CONFIG_FILES) $(SDC_SHIFT) flow/extract.tcl flow/eco.tcl \
  flow/clock_arrivals.tcl flow/mode_ports.tcl tools/flow.mk $(if $(GRADE),flow/reroute.tcl),$(STAMPS)/route))
$(STAMPS)/eco: $(STAMPS)/eco.hash
	$(run_eco)
	cp $< $@

$(eval $(call input_hash,final,$(STAMPS)/eco $(FLOW_CONFIG_FILES) flow/layer_rc.tcl flow/export.tcl \
  flow/report_stage.tcl flow/skew_schedule.tcl,$(STAMPS)/eco))
$(STAMPS)/final: $(STAMPS)/final.hash
	$(run_final)
	cp $< $@

# Hand-off views of the routed block: GDS, abstract, a timing model for
# each corner, netlist, parasitics, the constraints of both modes with
# fixed reference pins, and the skew schedule
VIEWS_DIR := $(OUT)/views

# Every view names the checkout that built it, and a run only where one is
# given on the command line (make signoff LAYOUT_RUN=R18).
# The checkout is read once, when the outermost make starts, so that the
# files that a run itself writes (runs/signoff.csv) do not count as changes.
ifeq ($(origin BUILD_COMMIT),undefined)
BUILD_COMMIT  := $(shell git rev-parse --short=12 HEAD 2>/dev/null || echo unknown)
BUILD_CHANGES := $(if $(shell git status --porcelain --untracked-files=no 2>/dev/null | head -1),yes)
export BUILD_COMMIT BUILD_CHANGES
endif
VIEW_RUN      := $(if $(filter command line,$(origin LAYOUT_RUN)),$(LAYOUT_RUN))
VIEW_BUILD     = commit $(BUILD_COMMIT)$(if $(BUILD_CHANGES), with uncommitted changes)$(if $(VIEW_RUN), (run $(VIEW_RUN)))

# $(1) final folder, $(2) skew schedule
define write_views
	@test "$(BUILD_COMMIT)" != unknown || { echo "views: no commit to name, build from a checkout"; exit 1; }
	$(run_handoff_views)
	cp $(1)/$(TOP).gds $(1)/$(TOP).v $(1)/$(TOP).spef $(VIEWS_DIR)/
	cp $(2) $(VIEWS_DIR)/$(TOP)_skew_schedule.rst
	python3 scripts/view_manifest.py --dir $(VIEWS_DIR) --top $(TOP) --database $(1)/$(TOP).odb \
	  --commit $(BUILD_COMMIT) --changes "$(BUILD_CHANGES)" --run "$(VIEW_RUN)"
	@ls $(VIEWS_DIR)
endef

.PHONY: views views-rev2

views: $(STAMPS)/views

$(eval $(call input_hash,views,$(STAMPS)/final $(SDC_FUNC) $(SDC_SHIFT) flow/views.tcl flow/views_sdc.tcl \
  flow/clock_arrivals.tcl tools/views.mk scripts/view_manifest.py,$(STAMPS)/final))
$(STAMPS)/views: $(STAMPS)/views.hash
	$(call write_views,$(FINAL_DIR),$(SKEW_SCHEDULE))
	cp $< $@

# SRAM read paths and the alignment loop before the ECO's repairs, with a
# picture of each SRAM's worst path
READ_PATHS_DIR := $(OUT)/read_paths

.PHONY: read-paths
read-paths: $(STAMPS)/eco
	$(run_read_paths)
	LEF_FILES="$(layout_lefs)" DEF_IN=$(READ_PATHS_DIR)/$(TOP).def PATH_NETS=$(READ_PATHS_DIR)/read_path_nets.txt \
	  PATH_PICTURE=runs/$(LEVEL)_read_paths.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/path_picture.tcl

# The same on the placed block, before the tree (the 1.2 GHz grade)
.PHONY: read-paths-place
read-paths-place: $(STAMPS)/place
	$(run_read_paths_place)

# Routed layout with its clock nets, and the first global route's congested
# gcells on the placed cells
route-pictures: $(STAMPS)/final
	@mkdir -p runs
	LEF_FILES="$(layout_lefs)" DEF_IN=$(FINAL_DIR)/$(TOP).def LAYOUT_PICTURE=runs/$(LEVEL)_route_layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/route_pictures.tcl
	LEF_FILES="$(layout_lefs)" DEF_IN=$(GRT_DIR)/$(TOP).def CONGESTION_REPORT=$(GRT_DIR)/congestion.rpt \
	  CONGESTION_PICTURE=runs/$(LEVEL)_congestion.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/route_pictures.tcl

# The whole sign-off of the routed block, on CPUs of its own, with the
# wall time of the run and of each check group. R16's sign-off at six jobs
# alone took up to about 25 GB. Two run side by side (signoff-layouts), at
# four jobs each, to stay within the machine's 48 GB.
SIGNOFF_CPUS ?= 8-13
SIGNOFF_JOBS ?= 4

signoff-layout: $(STAMPS)/final
	@start=$$(date +%s); \
	taskset -c $(SIGNOFF_CPUS) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(OUT)/signoff/full; \
	status=$$?; \
	echo "sign-off run: $$(( ($$(date +%s) - start) / 60 )) minutes" | tee $(OUT)/signoff/full/times.txt; \
	python3 scripts/check_times.py $(OUT)/signoff/full/report.json | tee -a $(OUT)/signoff/full/times.txt; \
	exit $$status

# ==========================================================================
# Checks
# ==========================================================================

# Track use across cuts of the strip after a first global route
congestion: $(STAMPS)/place
	$(run_route_probe)
	python3 scripts/cut_usage.py --guides $(ROUTE_DIR)/route.guide --def $(PLACE_DIR)/$(TOP).def \
	  --lef $(layout_lefs) --config flow/config.mk --step 2

# Placed netlist against the RTL
equivalence: $(STAMPS)/place
	$(run_equivalence)

# Constraints and taps before routing, on the placed DEF
early: $(STAMPS)/place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(TOP).def --out $(OUT)/signoff/early

# Floorplan, pins, scan and layer settings of the placed block
floorplan-check: $(STAMPS)/place
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/$(TOP).def --config flow/config.mk \
	  --lef $(layout_lefs)

# The bad case has cin_data[7] moved to the south edge, and must fail there.
floorplan-check-selftest:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_pin_on_wrong_edge.def \
	    --config flow/config.mk --lef $(layout_lefs) --floorplan-only \
	    > $(BUILD)/floorplan_selftest.log 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; \
	elif grep -q "FAIL pin edges: pin cin_data\[7\] on the bottom edge" $(BUILD)/floorplan_selftest.log; then \
	  grep FAIL $(BUILD)/floorplan_selftest.log; echo "floorplan check rejects the bad case"; \
	else \
	  cat $(BUILD)/floorplan_selftest.log; echo "floorplan check failed for another reason"; exit 1; \
	fi

# ==========================================================================
# Pictures
# ==========================================================================

# Layout and placement density of the placed block
picture: $(STAMPS)/place
	@mkdir -p runs
	LEF_FILES="$(layout_lefs)" DEF_IN=$(PLACE_DIR)/$(TOP).def PICTURE_DIR=runs PICTURE_NAME=$(LEVEL)_place \
	  DENSITY_TABLE=$(PLACE_DIR)/density.csv \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# ==========================================================================
# Function and continuous integration
# ==========================================================================

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# The testbench's runs in the simulator that sign-off uses
test: bench

# Each counterexample of the protocol models as a run of its own. Sign-off's
# bench takes at most twelve runs, so these run here, in their own build.
TRACE_TESTS := case_reset_minimum_length case_plane_outage case_partial_cell_loss \
               case_failed_plane_transmits case_credit_wait_whole_group case_sparse_traffic \
               case_back_to_back_groups case_link_down_during_read case_read_cycle_spacing \
               case_credit_after_word1 case_down_plane_wait case_check_error_sequence_bits \
               case_failed_first_cell case_failed_cell_after_mask_gap case_group_lost_on_all_planes \
               case_stale_then_idle case_far_heads_after_skip case_resync_one_plane \
               case_down_plane_beside_mask case_failed_late_cell

traces:
	$(MAKE) --no-print-directory bench BENCH_DIR=build/traces BENCH_TESTS="$(TRACE_TESTS)"

# Sign-off's function checks on the RTL and the testbench
function-check:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function

# What every landing runs: the function checks of the release and of
# revision 6 with the own runs of revisions 4 to 6, the self-test of the
# down marks run, the register reset check with its self-test, the flow
# through global placement, equivalence of its netlist, the early sign-off
# on its DEF and the floorplan check with its self-test, and the same for
# both grades.
ci: function-check function-check-rev6 cases-rev6 timeout-marks-selftest register-reset-check \
    register-reset-selftest \
    place equivalence early floorplan-check floorplan-check-selftest ci-grades
	@echo "ci: every step passed"

# Both grades through placement, with equivalence, the early sign-off and
# the floorplan check on the placed block
ci-grades: $(STAMPS)/place
	$(MAKE) --no-print-directory GRADE=1100 place equivalence early floorplan-check
	$(MAKE) --no-print-directory GRADE=1200 place equivalence early floorplan-check

.PHONY: test traces function-check ci ci-grades

# ==========================================================================
# Revision 2 ECO
# ==========================================================================

# Revision 2 is an ECO on the routed block of the release. Its RTL, model
# and testbench changes are patches, applied to a copy of the sources.
REV2_DIR     := build/rev2
REV2_SRC     := $(REV2_DIR)/src
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_CONFIG  := signoff/$(TOP)_rev2.toml

.PHONY: rev2-source function-check-rev2 traces-rev2

# The copy is made afresh at every call. Later stages compare its content.
rev2-source:
	python3 scripts/patched_copy.py --out $(REV2_SRC) $(REV2_PATCHES)

function-check-rev2: rev2-source
	signoff run $(REV2_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function_rev2

traces-rev2: rev2-source
	$(MAKE) --no-print-directory bench BENCH_DIR=$(REV2_DIR)/traces BENCH_FILES=$(REV2_SRC)/tb/files.f \
	  BENCH_TESTS="$(TRACE_TESTS)"

REV2_RTL       := $(addprefix $(REV2_SRC)/,$(RTL_SOURCES))
REV2_CHANGED   := --registers 'u_regs.g_counter[[]*].value[[]*]' --registers 'u_reg_bridge.hold_data[[]0]' \
                  --registers 'u_reg_bridge.hold_data[[]1]'
REV2_SYNTH_DIR := $(REV2_DIR)/synth
REV2_FINAL_DIR := $(REV2_DIR)/final

.PHONY: rev2-synth rev2-layout

rev2-synth: $(STAMPS)/rev2_synth
rev2-layout: $(STAMPS)/rev2_layout

# The patched RTL is synthesised first, and its size set against the frozen
# netlist's, so that the ECO's size is known before the layout is touched.
$(eval $(call input_hash,rev2_synth,$(REV2_RTL) $(SDC_FUNC) tools/synth.tcl flow/config.mk,rev2-source))
$(STAMPS)/rev2_synth: $(STAMPS)/rev2_synth.hash $(STAMPS)/synth
	$(run_rev2_synth)
	@python3 scripts/unit_cells.py --top $(TOP) $(NETLIST) | tail -1 | sed 's/^total/frozen   /' \
	  > $(REV2_SYNTH_DIR)/size.txt
	@python3 scripts/unit_cells.py --top $(TOP) $(REV2_SYNTH_DIR)/$(TOP).v | tail -1 | sed 's/^total/revision 2/' \
	  >> $(REV2_SYNTH_DIR)/size.txt
	@python3 scripts/cone_cells.py $(REV2_CHANGED) $(NETLIST) $(REV2_SYNTH_DIR)/$(TOP).v >> $(REV2_SYNTH_DIR)/size.txt
	@cat $(REV2_SYNTH_DIR)/size.txt
	cp $< $@

# The new cells of revision 2 on the routed block
.PHONY: rev2-picture

rev2-picture: $(STAMPS)/rev2_layout
	LEF_FILES="$(layout_lefs)" DEF_IN=$(REV2_FINAL_DIR)/$(TOP).def REV2_PICTURE=runs/$(TOP)_rev2_cells.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init eco/rev2/picture.tcl

# The sign-off of revision 2 on CPUs of its own, beside the frozen block's
REV2_SIGNOFF_CPUS ?= 0-5

.PHONY: signoff-layout-rev2 signoff-layouts signoff-scripts-rev2

signoff-layout-rev2: $(STAMPS)/rev2_layout
	@mkdir -p build/signoff/rev2; start=$$(date +%s); \
	taskset -c $(REV2_SIGNOFF_CPUS) signoff run $(REV2_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/rev2; \
	status=$$?; \
	echo "sign-off run of revision 2: $$(( ($$(date +%s) - start) / 60 )) minutes" | tee build/signoff/rev2/times.txt; \
	python3 scripts/check_times.py build/signoff/rev2/report.json | tee -a build/signoff/rev2/times.txt; \
	exit $$status

# Both sign-offs side by side. Revision 2's layout is made while the frozen
# block's sign-off runs.
signoff-layouts:
	$(MAKE) --no-print-directory -j 2 signoff-layout signoff-layout-rev2

# Sign-off's equivalence leaves two registers of the receive CRC undecided
# on revision 2 (signoff/pending). This check stands in: outside the
# changed registers, every fan-in cone of the ECO's netlist holds the same
# cells and connections as the frozen netlist, which sign-off proved equal
# to its RTL. The bad case leaves hold_data bits 0 and 1 out of the changed
# registers, and must fail on the revision cells ahead of them.
REV2_CONES = python3 scripts/unchanged_cones.py $(1) $(FINAL_DIR)/$(TOP).v $(REV2_FINAL_DIR)/$(TOP).v

.PHONY: rev2-cones-check rev2-cones-selftest

rev2-cones-check: $(STAMPS)/rev2_layout
	@mkdir -p $(REV2_DIR)/checks
	@$(call judged,unchanged cones,$(REV2_DIR)/checks/unchanged_cones.log,$(call REV2_CONES,$(subst --registers,--changed,$(REV2_CHANGED))),$(show_all))

rev2-cones-selftest: $(STAMPS)/rev2_layout
	@mkdir -p $(REV2_DIR)/checks
	@$(call expect_failure,unchanged cones,$(REV2_DIR)/checks/unchanged_cones_selftest.log,$(call \
	  REV2_CONES,--changed 'u_regs.g_counter[[]*].value[[]*]'),^FAIL unchanged cones: .* first rev2_)

# The project's own checks on the revision 2 database, with the patched RTL
# for the reset simulation. Their self-tests run on the frozen block.
REV2_SCRIPT_CHECKS := clock-tree-check hold-buffer-check cell-mix-check reset-x-check scan-shift-check

signoff-scripts-rev2: $(STAMPS)/rev2_layout rev2-source
	@failed=""; \
	for target in $(REV2_SCRIPT_CHECKS); do \
	  $(MAKE) --no-print-directory $$target FINAL_DIR=$(REV2_FINAL_DIR) CHECK_DIR=$(REV2_DIR)/checks \
	    HOLD_TABLE=$(REV2_DIR)/checks/hold_buffers.rst RTL="$(REV2_RTL)" || failed="$$failed $$target"; \
	done; \
	for target in rev2-cones-check rev2-cones-selftest; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts-rev2: failed:$$failed"; exit 1; fi; \
	echo "signoff-scripts-rev2: every check passed"

# The ECO script on the frozen routed block, then the final stage and GDS
$(eval $(call input_hash,rev2_layout,$(STAMPS)/final $(STAMPS)/rev2_synth flow/config.mk tools/flow.mk \
  eco/rev2/rev2.tcl flow/report_stage.tcl,$(STAMPS)/final $(STAMPS)/rev2_synth))
$(STAMPS)/rev2_layout: $(STAMPS)/rev2_layout.hash
	$(run_rev2_layout)
	cp $< $@

# Revision 2's views, written from the ECO's final database as the frozen
# block's are, in a folder of their own, and set against release 1.2's
REV2_VIEWS_DIR := $(REV2_DIR)/views

views-rev2: $(STAMPS)/rev2_views

$(eval $(call input_hash,rev2_views,$(STAMPS)/rev2_layout $(SDC_FUNC) $(SDC_SHIFT) flow/views.tcl \
  flow/views_sdc.tcl flow/clock_arrivals.tcl tools/views.mk scripts/view_manifest.py,$(STAMPS)/rev2_layout))
$(STAMPS)/rev2_views: private VIEWS_DIR = $(REV2_VIEWS_DIR)
$(STAMPS)/rev2_views: private FINAL_DIR = $(REV2_FINAL_DIR)
$(STAMPS)/rev2_views: private ORFS_RESULTS := $(REV2_ORFS_RESULTS)
$(STAMPS)/rev2_views: private ORFS_MADE = WORK_HOME=$(REV2_ORFS_WORK) \
  -o $(REV2_ORFS_RESULTS)/1_2_yosys.v -o $(REV2_ORFS_RESULTS)/1_2_yosys.sdc
$(STAMPS)/rev2_views: $(STAMPS)/rev2_views.hash
	$(call write_views,$(REV2_FINAL_DIR),$(REV2_FINAL_DIR)/$(TOP)_skew_schedule.rst)
	cp $< $@

.PHONY: views-compare views-compare-selftest

ifeq ($(GRADE),)
views-compare: $(STAMPS)/views $(STAMPS)/rev2_views
	python3 scripts/compare_views.py --top $(TOP) --old $(VIEWS_DIR) --new $(REV2_VIEWS_DIR) \
	  --out $(REV2_VIEWS_DIR)/compare.txt > /dev/null
	@echo "views-compare: $(REV2_VIEWS_DIR)/compare.txt"
else
# The grade's views against release 1.2's, which make without GRADE
# writes. The grade must keep release 1.2's outline and pins.
RELEASE_VIEWS_DIR := build/views

views-compare: $(STAMPS)/views
	@test -f $(RELEASE_VIEWS_DIR)/manifest.txt || { echo "views-compare: no views of release 1.2, run make views"; exit 1; }
	python3 scripts/compare_views.py --top $(TOP) --old $(RELEASE_VIEWS_DIR) --new $(VIEWS_DIR) \
	  --out $(VIEWS_DIR)/compare.txt --same-boundary > $(VIEWS_DIR)/compare.log; \
	  status=$$?; tail -1 $(VIEWS_DIR)/compare.log; exit $$status
	@echo "views-compare: $(VIEWS_DIR)/compare.txt"

# The bad case is a copy of the grade's views whose abstract is turned on
# end, made afresh at every run.
views-compare-selftest: $(STAMPS)/views
	@rm -rf $(OUT)/views_turned && cp -r $(VIEWS_DIR) $(OUT)/views_turned
	@sed -i '0,/SIZE 524.07 BY 131.76/s//SIZE 131.76 BY 524.07/' $(OUT)/views_turned/$(TOP).lef
	@$(call expect_failure,same boundary,$(OUT)/views_turned/compare.log,python3 scripts/compare_views.py \
	  --top $(TOP) --old $(RELEASE_VIEWS_DIR) --new $(OUT)/views_turned --same-boundary,^FAIL same boundary)
endif

# ==========================================================================
# Revisions 3 to 6
# ==========================================================================

# Revision 3 mends the plane links on revision 2's RTL, revision 4 the
# aligner's move of E to the cells of masked planes on revision 3's,
# revision 5 the aligner's timeout on far heads and its failed heads far
# from a new E on revision 4's, and revision 6 its move of E to far heads
# that agree, and the down marks of every decision of its timeout, on
# revision 5's. Their RTL, model and testbench changes are
# patches, each set applied after the one before, and both grades lay out
# revision 6. REV4_CASES, REV6_BENCH and PAIR_CASES are the own runs.
# case_headless_cells and the first three pair runs fail on revision 2,
# case_silent_live_planes fails on revision 3, case_failed_masked_cells on
# revision 4, and case_receiver_clears_first and case_sender_clears_early on
# revision 5. case_masked_beside_far_heads, which the sign-off bench's resync
# run also calls, checks the counts of the move of E by masked planes' cells
# beside far heads, which revisions 5 and 6 share. case_timeout_marks_far_heads,
# also called by the resync run, checks the down marks set when the timeout
# moves E to a far head, and fails on a copy without them.
# The pair runs link two copies of the block plane for plane in a bench top
# of their own.
REV3_DIR     := build/rev3
REV3_SRC     := $(REV3_DIR)/src
REV3_PATCHES := $(REV2_PATCHES) $(sort $(wildcard eco/rev3/*.patch))
REV4_DIR     := build/rev4
REV4_SRC     := $(REV4_DIR)/src
REV4_PATCHES := $(REV3_PATCHES) $(sort $(wildcard eco/rev4/*.patch))
REV5_DIR     := build/rev5
REV5_SRC     := $(REV5_DIR)/src
REV5_PATCHES := $(REV4_PATCHES) $(sort $(wildcard eco/rev5/*.patch))
REV6_DIR     := build/rev6
REV6_SRC     := $(REV6_DIR)/src
REV6_PATCHES := $(REV5_PATCHES) $(sort $(wildcard eco/rev6/*.patch))
REV6_CONFIG  := signoff/$(TOP)_1100.toml
REV4_CASES   := case_headless_cells
REV6_CASES   := case_receiver_clears_first case_sender_clears_early
REV6_BENCH   := case_masked_beside_far_heads case_timeout_marks_far_heads
PAIR_CASES   := case_tx_mask_interval case_rx_mask_interval case_crossed_masks case_silent_live_planes \
                case_crossed_masks_random case_far_fresh_heads case_failed_masked_cells $(REV6_CASES)

.PHONY: rev3-source rev4-source rev5-source rev6-source function-check-rev6 traces-rev6 bench-seeds-rev6 cases-rev6 \
        pair-case-rev3 pair-case-rev4 pair-case-rev5

rev3-source:
	python3 scripts/patched_copy.py --out $(REV3_SRC) $(REV3_PATCHES)

rev4-source:
	python3 scripts/patched_copy.py --out $(REV4_SRC) $(REV4_PATCHES)

rev5-source:
	python3 scripts/patched_copy.py --out $(REV5_SRC) $(REV5_PATCHES)

rev6-source:
	python3 scripts/patched_copy.py --out $(REV6_SRC) $(REV6_PATCHES)

function-check-rev6: rev6-source
	signoff run $(REV6_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function_rev6

traces-rev6: rev6-source
	$(MAKE) --no-print-directory bench BENCH_DIR=$(REV6_DIR)/bench BENCH_FILES=$(REV6_SRC)/tb/files.f \
	  BENCH_TESTS="$(TRACE_TESTS)"

bench-seeds-rev6: rev6-source
	$(MAKE) --no-print-directory bench-seeds BENCH_DIR=$(REV6_DIR)/bench BENCH_FILES=$(REV6_SRC)/tb/files.f

cases-rev6: rev6-source
	$(MAKE) --no-print-directory bench BENCH_DIR=$(REV6_DIR)/bench BENCH_FILES=$(REV6_SRC)/tb/files.f \
	  BENCH_TESTS="$(REV4_CASES) $(REV6_BENCH)"
	$(MAKE) --no-print-directory bench BENCH_DIR=$(REV6_DIR)/pair BENCH_FILES=$(REV6_SRC)/tb/files.f \
	  BENCH_EXTRA=$(REV6_SRC)/tb/fairmont_sar_pair_tb.sv BENCH_TOP=fairmont_sar_pair_tb BENCH_TESTS="$(PAIR_CASES)"

# Revision 4's pair bench on revision 3's RTL, where case_silent_live_planes
# must fail with cells of the live planes not delivered
REV4_ON_REV3 := $(REV4_DIR)/on_rev3

pair-case-rev3:
	@python3 scripts/patched_copy.py --out $(REV4_ON_REV3)/src $(REV3_PATCHES) eco/rev4/bench.patch
	@$(call expect_failure,case_silent_live_planes on revision 3,$(REV4_ON_REV3)/bench.log,$(MAKE) \
	  --no-print-directory bench BENCH_DIR=$(REV4_ON_REV3)/pair BENCH_FILES=$(REV4_ON_REV3)/src/tb/files.f \
	  BENCH_EXTRA=$(REV4_ON_REV3)/src/tb/fairmont_sar_pair_tb.sv BENCH_TOP=fairmont_sar_pair_tb \
	  BENCH_TESTS=case_silent_live_planes,position [02]. missing)

# Revision 5's pair bench on revision 4's RTL, where case_failed_masked_cells
# must fail with cells of the carrying planes not delivered
REV5_ON_REV4 := $(REV5_DIR)/on_rev4

pair-case-rev4:
	@python3 scripts/patched_copy.py --out $(REV5_ON_REV4)/src $(REV4_PATCHES) eco/rev5/bench.patch
	@$(call expect_failure,case_failed_masked_cells on revision 4,$(REV5_ON_REV4)/bench.log,$(MAKE) \
	  --no-print-directory bench BENCH_DIR=$(REV5_ON_REV4)/pair BENCH_FILES=$(REV5_ON_REV4)/src/tb/files.f \
	  BENCH_EXTRA=$(REV5_ON_REV4)/src/tb/fairmont_sar_pair_tb.sv BENCH_TOP=fairmont_sar_pair_tb \
	  BENCH_TESTS=case_failed_masked_cells,position [0-3]. missing)

# Revision 6's pair bench on revision 5's RTL, where both new runs must fail
# with cells of the live planes not delivered
REV6_ON_REV5 := $(REV6_DIR)/on_rev5

pair-case-rev5:
	@python3 scripts/patched_copy.py --out $(REV6_ON_REV5)/src $(REV5_PATCHES) eco/rev6/bench.patch
	@status=0; \
	for test in $(REV6_CASES); do \
	  $(call expect_failure,$$test on revision 5,$(REV6_ON_REV5)/$$test.log,$(MAKE) \
	    --no-print-directory bench BENCH_DIR=$(REV6_ON_REV5)/pair BENCH_FILES=$(REV6_ON_REV5)/src/tb/files.f \
	    BENCH_EXTRA=$(REV6_ON_REV5)/src/tb/fairmont_sar_pair_tb.sv BENCH_TOP=fairmont_sar_pair_tb \
	    BENCH_TESTS=$$test,position [0-3]. missing) || status=1; \
	done; \
	exit $$status

# ==========================================================================
# Revision 6's bench on a copy whose timeout marks the planes without a head
# only when it releases a group, where case_timeout_marks_far_heads must fail
REV6_UNMARKED := $(REV6_DIR)/unmarked

timeout-marks-selftest:
	@python3 scripts/patched_copy.py --out $(REV6_UNMARKED)/src $(REV6_PATCHES) \
	  tests/cases/timeout_marks_release_only.patch
	@$(call expect_failure,case_timeout_marks_far_heads,$(REV6_UNMARKED)/bench.log,$(MAKE) \
	  --no-print-directory bench BENCH_DIR=$(REV6_UNMARKED)/bench BENCH_FILES=$(REV6_UNMARKED)/src/tb/files.f \
	  BENCH_TESTS=case_timeout_marks_far_heads,STATUS 000083ff: timeout took the far head)

.PHONY: timeout-marks-selftest

# ==========================================================================
# Project checks of the routed block
# ==========================================================================

# Targets that sign-off does not measure, each judged by a script of the
# project. Every check prints one PASS or FAIL line with its figure, and a
# check that cannot run fails. They read what the final stage leaves and
# never start the layout themselves.
CHECK_DIR      := $(OUT)/checks
CHECK_CPUS     ?= 8-11
CHECK_PIN      := taskset -c $(CHECK_CPUS)
CHECK_SETTINGS := $(CHECK_DIR)/flow_settings.txt

FINAL_DEF      := $(FINAL_DIR)/$(TOP).def
FINAL_NETLIST  := $(FINAL_DIR)/$(TOP).v
SCAN_RECORD    := $(CTS_DIR)/$(TOP).scan_chains.txt
SKEW_SCHEDULE  := runs/$(LEVEL)_skew_schedule.rst
HOLD_TABLE     := runs/$(LEVEL)_hold_buffers.rst

include tools/checks.mk

SCRIPT_CHECKS    := clock-tree-check hold-buffer-check cell-mix-check reset-x-check scan-shift-check
SCRIPT_SELFTESTS := $(SCRIPT_CHECKS:-check=-selftest)

.PHONY: signoff-scripts signoff-scripts-selftest $(SCRIPT_CHECKS) $(SCRIPT_SELFTESTS)

# Every check and self-test runs even after one has failed.
signoff-scripts:
	@failed=""; \
	for target in $(SCRIPT_CHECKS) $(SCRIPT_SELFTESTS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: failed:$$failed"; exit 1; fi; \
	echo "signoff-scripts: every check and self-test passed"

signoff-scripts-selftest:
	@failed=""; \
	for target in $(SCRIPT_SELFTESTS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts-selftest: failed:$$failed"; exit 1; fi

# Libraries, LEFs and extraction rules as the layout used them
$(CHECK_SETTINGS): $(FLOW_CONFIG_FILES)
	@mkdir -p $(@D)
	@$(CHECK_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	  WORK_HOME=$(abspath $(CHECK_DIR))/orfs print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TECH_LEF \
	  print-SC_LEF print-ADDITIONAL_LEFS print-RCX_RULES > $@.new
	@mv $@.new $@

setting     = $$(sed -n 's/^$(1): //p' $(CHECK_SETTINGS))
layout_lef  = $(call setting,TECH_LEF) $(call setting,SC_LEF) $(call setting,ADDITIONAL_LEFS)

# $(1) check, $(2) log, $(3) command, $(4) filter of the lines to show.
# No verdict line, a time-out or a crash is a failure.
judged = ( start=$$(date +%s); $(3) > $(2) 2>&1; status=$$?; ( $(4) ) < $(2); \
  if ! grep -qE '^(PASS|FAIL) ' $(2); then \
    echo "FAIL $(1): cannot run (exit $$status), see $(2)"; false; \
  elif [ $$status -ne 0 ] && grep -qE '^PASS ' $(2); then \
    echo "FAIL $(1): exit $$status after its PASS line, see $(2)"; false; \
  else \
    echo "$(1): $$(( $$(date +%s) - start )) s, log $(2)"; grep -qE '^PASS ' $(2); \
  fi )

# $(1) check, $(2) log, $(3) command, $(4) pattern of the expected failure
expect_failure = ( $(3) > $(2) 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then \
    echo "$(1) self-test: the check passed its bad case, see $(2)"; false; \
  elif grep -qE '$(4)' $(2); then \
    grep -E '^FAIL ' $(2); echo "$(1) self-test: the bad case fails as it must"; \
  else \
    tail -5 $(2); echo "$(1) self-test: the bad case failed for another reason, see $(2)"; false; \
  fi )

show_all    = cat
show_layout = grep -vE '^\[(WARNING|INFO) |^(OpenROAD|Features|This program|Components) '

# ==========================================================================
# Clock tree
# ==========================================================================

# $(1) skew schedule, $(2) parasitics to read instead of extracting them
clock_tree = LAYOUT_DEF=$(FINAL_DEF) LAYOUT_LEFS="$(layout_lef)" \
  SLOW_LIBS="$(call setting,SLOW_LIB_FILES)" FAST_LIBS="$(call setting,FAST_LIB_FILES)" \
  RCX_RULES=$(call setting,RCX_RULES) FUNC_SDC=$(SDC_FUNC) CHECK_DIR=$(CHECK_DIR) \
  SKEW_SCHEDULE=$(1) LAYOUT_SPEF=$(2) \
  timeout 1800 $(CHECK_PIN) openroad -exit -no_init -threads 4 scripts/clock_tree.tcl

clock-tree-check: $(CHECK_SETTINGS)
	@$(call judged,clock tree,$(CHECK_DIR)/clock_tree.log,$(call clock_tree,$(SKEW_SCHEDULE),),$(show_layout))

# The bad case plans every SRAM clock 90 ps early. The check's own
# extraction is read again when it is newer than the layout.
clock-tree-selftest: $(CHECK_SETTINGS)
	@spef=$(CHECK_DIR)/clock_tree.spef; [ $$spef -nt $(FINAL_DEF) ] || spef=""; \
	$(call expect_failure,clock tree,$(CHECK_DIR)/clock_tree_selftest.log,$(call \
	  clock_tree,tests/cases/skew_schedule_wrong_plan.rst,$$spef),ps from plan)

# ==========================================================================
# Hold buffers and cell mix
# ==========================================================================

hold-buffer-check: $(CHECK_SETTINGS)
	@$(call judged,hold buffers,$(CHECK_DIR)/hold_buffers.log,python3 scripts/hold_buffers.py \
	  --def $(FINAL_DEF) --lef $(layout_lef) --logs $(ORFS_LOGS) --table $(HOLD_TABLE),$(show_all))

# The bad case has four hold buffers beside three cells.
hold-buffer-selftest: $(CHECK_SETTINGS)
	@$(call expect_failure,hold buffers,$(CHECK_DIR)/hold_buffers_selftest.log,python3 \
	  scripts/hold_buffers.py --def tests/cases/hold_buffers_over_limit.def --lef $(layout_lef),^FAIL hold buffers: .* of cell area)

cell-mix-check: $(CHECK_SETTINGS)
	@$(call judged,cell mix,$(CHECK_DIR)/cell_mix.log,python3 scripts/cell_mix.py \
	  --def $(FINAL_DEF) --lef $(layout_lef),$(show_all))

# The bad case has two SLVT cells among four.
cell-mix-selftest: $(CHECK_SETTINGS)
	@$(call expect_failure,cell mix,$(CHECK_DIR)/cell_mix_selftest.log,python3 scripts/cell_mix.py \
	  --def tests/cases/cell_mix_slvt_heavy.def --lef $(layout_lef),^FAIL SLVT share: 50.00%)

# ==========================================================================
# Simulations
# ==========================================================================

# Both the RTL and the final netlist run, and a missing netlist fails.
reset-x-check: $(CELL_COPIES)/copied
	@mkdir -p $(CHECK_DIR)
	@echo "read: the RTL, and $(FINAL_NETLIST)"; status=0; \
	$(call judged,reset X on the RTL,$(CHECK_DIR)/reset_x_rtl.log,$(call \
	  simulate,$(RTL) $(RTL_MODELS) tests/reset_x_tb.sv,reset_x_tb,+view=RTL),$(show_simulation)) || status=1; \
	$(call judged,reset X on the netlist,$(CHECK_DIR)/reset_x_netlist.log,$(call \
	  simulate_netlist,$(FINAL_NETLIST) tests/reset_x_tb.sv,reset_x_tb,+view=netlist),$(show_simulation)) || status=1; \
	exit $$status

# The bad case is a top whose prx3_credit flop has no reset.
reset-x-selftest:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,reset X,$(CHECK_DIR)/reset_x_selftest.log,$(call \
	  simulate,tests/cases/reset_x_credit_unreset.sv tests/reset_x_tb.sv,reset_x_tb,+view=case),prx3_credit is x)

scan-shift-check: $(CELL_COPIES)/copied
	@mkdir -p $(CHECK_DIR)
	@echo "read: $(FINAL_NETLIST)"
	@$(call judged,scan shift,$(CHECK_DIR)/scan_shift.log,$(call \
	  simulate_netlist,$(FINAL_NETLIST) tests/scan_shift_tb.sv,scan_shift_tb,+chains=$(SCAN_RECORD)),$(show_simulation))

# The bad case is a copy of the final netlist with the scan inputs of two
# flops of chain 3 swapped, made afresh at every run.
scan-shift-selftest: $(CELL_COPIES)/copied
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/swap_scan_inputs.py --netlist $(FINAL_NETLIST) --chains $(SCAN_RECORD) \
	  --chain 3 --positions 10 20 --out $(CHECK_DIR)/scan_swapped.v
	@$(call expect_failure,scan shift,$(CHECK_DIR)/scan_shift_selftest.log,$(call \
	  simulate_netlist,$(CHECK_DIR)/scan_swapped.v tests/scan_shift_tb.sv,scan_shift_tb,+chains=$(SCAN_RECORD)),^FAIL scan shift: 1 of 16 chains wrong)

# ==========================================================================
# Register reset
# ==========================================================================

# Every register after a core reset, after a register reset alone and after
# both, on the release RTL and on revision 6's copy. The runs are four-state,
# and each first writes values other than the reset values.
REGISTER_RESET_BAD := $(CHECK_DIR)/rx_mask_unreset

.PHONY: register-reset-check register-reset-selftest

register_reset_run = $(call simulate,$(patsubst rtl/%,$(1)/rtl/%,$(RTL_SOURCES)) $(RTL_MODELS) \
  tests/register_reset_tb.sv,register_reset_tb,+block_id=$(2))

register-reset-check: rev6-source
	@mkdir -p $(CHECK_DIR); status=0; \
	$(call judged,register reset on the release RTL,$(CHECK_DIR)/register_reset.log,$(call \
	  register_reset_run,.,53415201),$(show_simulation)) || status=1; \
	$(call judged,register reset on revision 6,$(CHECK_DIR)/register_reset_rev6.log,$(call \
	  register_reset_run,$(REV6_SRC),53415206),$(show_simulation)) || status=1; \
	exit $$status

# The bad case is a copy of the release RTL whose RX_MASK keeps its value
# through a core reset.
register-reset-selftest:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/patched_copy.py --out $(REGISTER_RESET_BAD) tests/cases/rx_mask_unreset.patch
	@$(call expect_failure,register reset,$(CHECK_DIR)/register_reset_selftest.log,$(call \
	  register_reset_run,$(REGISTER_RESET_BAD),53415201),^FAIL register reset: RX_MASK reads 0000000a after the core reset)

# ==========================================================================
# Hand-off views read back
# ==========================================================================

# The views in sessions that know nothing of the layout tool or the
# sign-off installation. The constraints of each mode are read with the
# routed netlist and parasitics at both corners, and the abstract and each
# corner's timing model in a small top that puts a flop on every block pin.
# The shift view leaves scan_en free, because OpenSTA passes no rising edge
# through a clock gate whose SE is held at 1.
READBACK_DIR := $(OUT)/views_readback

# clk_core's period and setup uncertainty, in ps, read from the grade's
# functional constraints
CORE_PERIOD            := $(shell sed -n 's/^create_clock -name clk_core -period *\([0-9.]*\).*/\1/p' $(SDC_FUNC))
CORE_SETUP_UNCERTAINTY := $(shell sed -n 's/^set_clock_uncertainty -setup *\([0-9.]*\) *\[get_clocks clk_core\]/\1/p' $(SDC_FUNC))

views_sdc_check = SLOW_LIBS="$(call setting,SLOW_LIB_FILES)" FAST_LIBS="$(call setting,FAST_LIB_FILES)" \
  VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEW_SDC=$(VIEWS_DIR)/$(TOP).$(1).sdc \
  VIEW_SPEF=$(VIEWS_DIR)/$(TOP).spef VIEW_MODE=$(1) \
  timeout 1800 $(CHECK_PIN) sta -no_init -no_splash -exit scripts/views_sdc_check.tcl

# $(1) corner, $(2) its name in the layout settings
views_top = TECH_LEF=$(call setting,TECH_LEF) CELL_LEFS="$(call setting,SC_LEF) $(call setting,ADDITIONAL_LEFS)" \
  CELL_LIBS="$(call setting,$(2)_LIB_FILES)" VIEW_LEF=$(VIEWS_DIR)/$(TOP).lef \
  VIEW_LIB=$(VIEWS_DIR)/$(TOP)_$(1).lib VIEW_CLOCKS=$(VIEWS_DIR)/$(TOP)_$(1).clocks \
  READBACK_DIR=$(READBACK_DIR) READBACK_CORNER=$(1) \
  CORE_PERIOD=$(CORE_PERIOD) CORE_SETUP_UNCERTAINTY=$(CORE_SETUP_UNCERTAINTY) \
  timeout 600 $(CHECK_PIN) openroad -exit -no_init -no_splash scripts/views_readback.tcl

show_readback = grep -E '^(PASS |FAIL |read:|reference|mode|corner|interface|top|slow|fast|cin_|cout_|p[rt]x|reg_|rst_)'

define read_back_views
	@mkdir -p $(READBACK_DIR)
	@echo "read: $(VIEWS_DIR), $$(sed -n 's/^commit *//p' $(VIEWS_DIR)/manifest.txt)"
	@status=0; \
	$(call judged,views SDC func,$(READBACK_DIR)/sdc_func.log,$(call views_sdc_check,func),$(show_readback)) || status=1; \
	$(call judged,views SDC shift,$(READBACK_DIR)/sdc_shift.log,$(call views_sdc_check,shift),$(show_readback)) || status=1; \
	$(call judged,views top SS,$(READBACK_DIR)/top_slow.log,$(call views_top,slow,SLOW),$(show_readback)) || status=1; \
	$(call judged,views top FF,$(READBACK_DIR)/top_fast.log,$(call views_top,fast,FAST),$(show_readback)) || status=1; \
	exit $$status
endef

.PHONY: views-readback views-readback-rev2 pin-table

views-readback: $(STAMPS)/views $(CHECK_SETTINGS)
	$(read_back_views)

views-readback-rev2: private VIEWS_DIR = $(REV2_VIEWS_DIR)
views-readback-rev2: private READBACK_DIR = $(REV2_DIR)/views_readback
views-readback-rev2: $(STAMPS)/rev2_views $(CHECK_SETTINGS)
	$(read_back_views)

# Pin tables of the integration notes, from the abstract and the build
# named in the views' manifest
pin-table: $(STAMPS)/views
	python3 scripts/pin_table.py --lef $(VIEWS_DIR)/$(TOP).lef --manifest $(VIEWS_DIR)/manifest.txt \
	  --out doc/integration_pins.rst

# ==========================================================================
# Protocol models and the whole sign-off
# ==========================================================================

include model/model.mk

# Release 1.2 to GDS and its views, which the grades' pins, frozen check and
# view comparison read. Both grades of revision 6 to GDS, each on CPUs of
# its own, then side by side the sign-off command on each with its figures
# recorded in runs/signoff.csv, its views, their read-back and comparison
# with release 1.2's, the read paths and the project's own checks. Then
# revision 6's trace runs and own runs, and the new pair runs of revisions 4
# to 6 on the revision before, where they must fail. Every step runs even
# after one has failed. Revision 2's ECO is no longer part of it.
GRADE_STEPS    := views signoff-layout views-readback views-compare views-compare-selftest read-paths \
                  signoff-scripts
OPTIONS_1100   := GRADE=1100 FLOW_CPUS=0-6 SIGNOFF_CPUS=0-6 SIGNOFF_JOBS=4 CHECK_CPUS=0-3
OPTIONS_1200   := GRADE=1200 FLOW_CPUS=7-14 SIGNOFF_CPUS=7-14 SIGNOFF_JOBS=4 CHECK_CPUS=8-11
REVISION_STEPS := traces-rev6 cases-rev6 timeout-marks-selftest pair-case-rev3 pair-case-rev4 \
                  pair-case-rev5 register-reset-check register-reset-selftest

# $(1) name, $(2) steps, $(3) options. Every step runs even after one has
# failed.
define run_steps
	@failed=""; \
	for step in $(2); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $(3) $$step || failed="$$failed $$step"; \
	  echo "$(1): step $$step took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; \
	echo "$(1): every step passed"
endef

# Side by side as plain make calls in the background, not by make -j, whose
# job slots would reach the stock flow and run its steps at once. Release
# 1.2's placement comes first, because the grades copy its pins. The 1.1 GHz
# grade follows release 1.2 on the same CPUs.
layouts: $(STAMPS)/place
	@mkdir -p build/grade_1100 build/grade_1200
	@$(MAKE) --no-print-directory final-1200 > build/grade_1200/final.log 2>&1 & grade=$$!; \
	status=0; \
	$(MAKE) --no-print-directory final views || status=1; \
	$(MAKE) --no-print-directory final-1100 > build/grade_1100/final.log 2>&1 \
	  || { tail -20 build/grade_1100/final.log; status=1; }; \
	wait $$grade || { tail -20 build/grade_1200/final.log; status=1; }; \
	for grade in 1100 1200; do \
	  grep -A30 "setup, slow corner" build/grade_$$grade/flow/final/report.txt | head -4; \
	done; \
	exit $$status

final-1100:
	$(MAKE) --no-print-directory GRADE=1100 FLOW_CPUS=0-7 final

final-1200:
	$(MAKE) --no-print-directory GRADE=1200 FLOW_CPUS=8-14 final

signoff-1100:
	$(call run_steps,signoff-1100,$(GRADE_STEPS),$(OPTIONS_1100))

signoff-1200:
	$(call run_steps,signoff-1200,$(GRADE_STEPS),$(OPTIONS_1200))

signoff-revision:
	$(call run_steps,signoff-revision,$(REVISION_STEPS),)

# Free space on the build folder's disk, printed ahead of the flow
disk-free:
	@mkdir -p build/
	@echo "signoff: $$(df -h --output=avail build/ | tail -1 | tr -d ' ') free on the disk of $$(realpath build) at the start"

signoff: disk-free layouts
	@status=0; \
	$(MAKE) --no-print-directory signoff-1200 > build/grade_1200/signoff.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory signoff-1100 > build/grade_1100/signoff.log 2>&1 || status=1; \
	wait $$grade || status=1; \
	cat build/grade_1100/signoff.log build/grade_1200/signoff.log; \
	$(MAKE) --no-print-directory signoff-revision || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a step failed"; exit 1; fi; \
	echo "signoff: every step passed"

.PHONY: signoff disk-free layouts final-1100 final-1200 signoff-1100 signoff-1200 signoff-revision
