# ----------------------------------------------------------------------------
# checks.mk : simulator commands of the project checks
# ----------------------------------------------------------------------------

SIMULATOR   := poppy
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 900

# ==========================================================================
# Cell models of the netlist
# ==========================================================================

# The kit models its RVT cells alone. The LVT and SLVT cells have the same
# functions, so run-time copies take the other names, and leave out the
# primitives that the RVT files already define.
KIT_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_FILES   := $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
               $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               $(KIT_MODELS)/asap7sc7p5t_OA_RVT_TT_201020.v \
               $(KIT_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
               $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_COPIES := $(CHECK_DIR)/cells
COPY_FILES  := $(foreach file,$(KIT_FILES),$(foreach flavour,L SL,$(CELL_COPIES)/$(basename $(notdir $(file)))_$(flavour).v))

SRAM_MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv
RTL_MODELS  := $(SRAM_MODELS) tb/models/icg_cell.sv

$(CELL_COPIES)/copied: $(KIT_FILES)
	@mkdir -p $(@D)
	@for file in $(KIT_FILES); do \
	  for flavour in L SL; do \
	    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$file \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	      > $(CELL_COPIES)/$$(basename $$file .v)_$$flavour.v; \
	  done; \
	done
	@touch $@

# ==========================================================================
# Runs
# ==========================================================================

# $(1) sources, $(2) top module, $(3) plusargs. Every run starts with each
# flop and memory unknown.
simulate = timeout $(SIM_TIMEOUT) $(CHECK_PIN) $(SIMULATOR) sim $(1) --top $(2) --seed 1 \
           --threads $(SIM_THREADS) $(3)

# A gate netlist runs without its timing arcs and checks.
simulate_netlist = $(call simulate,-nospecify $(KIT_FILES) $(COPY_FILES) $(SRAM_MODELS) $(1),$(2),$(3))

# Lines of a run's log worth showing: the bench's own and the first errors
show_simulation = grep -E '^(read|chain|note|PASS|FAIL)|^ERROR' | head -40
