# ----------------------------------------------------------------------------
# views.mk : layout tool sessions of the hand-off views
# ----------------------------------------------------------------------------

# ==========================================================================
# Constraints of each mode
# ==========================================================================

# $(1) mode, $(2) project SDC of that mode. The session loads both corners,
# reads the project SDC against the built tree and writes the mode's view
# SDC with a fixed reference pin for each clock.
define views_sdc_session
	$(ORFS) $(ORFS_MADE) run RUN_SCRIPT=$(abspath flow/views_sdc.tcl) VIEW_MODE=$(1) \
	  PROJECT_SDC=$(abspath $(2)) VIEW_SPEF=$(abspath $(FINAL_DIR))/$(TOP).spef \
	  VIEW_SDC_OUT=$(abspath $(VIEWS_DIR))/$(TOP).$(1).sdc VIEW_BUILD="$(VIEW_BUILD)" \
	  LAYOUT_DIGEST=$$(sha256sum $(FINAL_DIR)/$(TOP).odb | cut -c1-16) \
	  > $(VIEWS_DIR)/views_sdc_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/views_sdc_$(1).log; exit 1; }
	@grep -E "^reference " $(VIEWS_DIR)/views_sdc_$(1).log
endef

# ==========================================================================
# Abstract and timing models
# ==========================================================================

# The view SDCs come first. Each corner's timing model is then written in
# a session of its own from the func view SDC less the input driving cell,
# and the abstract comes with the slow corner.
define run_handoff_views
	@mkdir -p $(VIEWS_DIR)
	: > $(ORFS_RESULTS)/views_empty.sdc
	$(call views_sdc_session,func,$(SDC_FUNC))
	$(call views_sdc_session,shift,$(SDC_SHIFT))
	sed 's/^set_driving_cell .*/# The timing models are written with no input driving cell./' \
	  $(VIEWS_DIR)/$(TOP).func.sdc > $(VIEWS_DIR)/$(TOP).view.sdc
	$(call view_session,slow,VIEW_LEF=$(abspath $(VIEWS_DIR))/$(TOP).lef)
	$(call view_session,fast,)
endef
