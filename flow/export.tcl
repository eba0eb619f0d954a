# ----------------------------------------------------------------------------
# export.tcl : layout database to DEF and Verilog
# ----------------------------------------------------------------------------

read_db $::env(DB_IN)
write_def $::env(DEF_OUT)

# Taps carry no logic and are left out of the netlist for equivalence.
if {[info exists ::env(VERILOG_OUT)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(VERILOG_OUT)
}
