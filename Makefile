# ----------------------------------------------------------------------------
# Makefile : build and checks of the fairmont_sar block
# ----------------------------------------------------------------------------

TOP    := fairmont_sar
BUILD  := build/flow
STAMPS := $(BUILD)/stamps

RTL      := rtl/sar_pkg.sv $(filter-out rtl/sar_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/$(TOP).func.sdc

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place
ROUTE_DIR     := $(BUILD)/route_probe
NETLIST       := $(SYNTH_DIR)/$(TOP).v

SIGNOFF_CONFIG ?= signoff/$(TOP).toml

include tools/flow.mk
include tools/sim.mk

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
place: $(STAMPS)/place

$(eval $(call input_hash,synth,$(RTL) $(SDC_FUNC) tools/synth.tcl flow/config.mk))
$(STAMPS)/synth: $(STAMPS)/synth.hash
	$(run_synth)
	cp $< $@

$(eval $(call input_hash,floorplan,$(NETLIST) $(SDC_FUNC) flow/config.mk \
  flow/macro_place.tcl flow/scan_swap.tcl flow/pdn.tcl flow/export.tcl,$(STAMPS)/synth))
$(STAMPS)/floorplan: $(STAMPS)/floorplan.hash
	$(run_floorplan)
	cp $< $@

$(eval $(call input_hash,place,$(STAMPS)/floorplan flow/config.mk flow/pins.tcl tools/flow.mk \
  flow/report_place.tcl,$(STAMPS)/floorplan))
$(STAMPS)/place: $(STAMPS)/place.hash
	$(run_place)
	cp $< $@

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
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(TOP).def --out build/signoff/early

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
	LEF_FILES="$(layout_lefs)" DEF_IN=$(PLACE_DIR)/$(TOP).def PICTURE_DIR=runs PICTURE_NAME=$(TOP)_place \
	  DENSITY_TABLE=$(PLACE_DIR)/density.csv \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# ==========================================================================
# Function and continuous integration
# ==========================================================================

FUNCTION_CHECKS ?= lock,design,bench,mutants

# The testbench's runs in the simulator that sign-off uses
test: bench

# Sign-off's function checks on the RTL and the testbench
function-check:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function

# What every landing runs: the function checks, the flow through global
# placement, equivalence of its netlist, the early sign-off on its DEF and
# the floorplan check with its self-test.
ci: function-check place equivalence early floorplan-check floorplan-check-selftest
	@echo "ci: every step passed"

.PHONY: test function-check ci
