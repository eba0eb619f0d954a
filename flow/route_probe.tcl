# ----------------------------------------------------------------------------
# route_probe.tcl : first global route of the placed block
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# The clock is still ideal here, so its nets route like the rest.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(ROUTE_PROBE_DIR)/congestion.rpt \
  -guide_file $::env(ROUTE_PROBE_DIR)/route.guide
