# ----------------------------------------------------------------------------
# report_place.tcl : timing of the placed block
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(PLACE_TIMING_REPORT)

# Setup binds at the slow corner and hold at the fast one.
report_wns -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

report_checks -corner slow -path_delay max -group_path_count 40 -format end >> $report
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Every failing setup endpoint, for a count by unit
report_checks -corner slow -path_delay max -group_path_count 100000 -format end -slack_max 0 \
  > $::env(PLACE_TIMING_REPORT).failing


# ==========================================================================
# Gates of the placed block
# ==========================================================================

# The build greps these lines: an unconstrained endpoint, an illegal
# instance or a floating supply stops it.
check_setup -verbose -unconstrained_endpoints
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
