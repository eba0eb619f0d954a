# ----------------------------------------------------------------------------
# read_bus.tcl : repeaters at the deskew SRAM outputs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_arrivals.tcl]

set block  [ord::get_db_block]
set master $::env(READ_BUS_BUFFER)

# Each read data pin of a deskew SRAM drives a buffer of its own beside the
# pin, in the pin channel, so that the macro sees one short wire and the run
# of up to 300 um to the rebuild has a strong driver. The repairs keep these
# buffers, and may size or add others behind them.
set read_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(READ_BUS_MACRO)} {
    continue
  }
  regsub -all {\W} [$inst getName] _ name
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set buffer [insert_buffer -buffer_cell $master -net [[$iterm getNet] getName] \
                  -location [iterm_centre $iterm] -buffer_name ${name}_read -net_name ${name}_read]
    $buffer setDoNotTouch 1
    lappend read_nets [[[$buffer findITerm Y] getNet] getName]
  }
}
puts "Read bus repeaters: [llength $read_nets]"

# The runs from the repeaters go on the upper signal layers, where the
# routers give them less resistance than M2 and M3.
set ::read_bus_nets $read_nets
if {[info exists ::env(READ_BUS_LAYERS_TCL)]} {
  source $::env(READ_BUS_LAYERS_TCL)
}
