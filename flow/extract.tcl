# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed database, for the ECO
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the session, so it runs in a
# session of its own that writes nothing else.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) [file rootname $::env(STAGE_DB)].sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
