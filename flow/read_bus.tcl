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
set middles   0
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
    set net [[$buffer findITerm Y] getNet]
    lappend read_nets [$net getName]

    # A run longer than the span gets a second repeater halfway to the
    # centre of its loads. One stage over 290 um of M6 left 530 ps of slew
    # in R9, which no later repair mended.
    lassign [iterm_centre $iterm] x0 y0
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [iterm_centre $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend loads [sta::db_to_sta_pin $load]
      }
    }
    set x1 [expr {$sum_x / max(1, [llength $loads])}]
    set y1 [expr {$sum_y / max(1, [llength $loads])}]
    if {[llength $loads] && abs($x1 - $x0) + abs($y1 - $y0) > $::env(READ_BUS_SPAN)} {
      set middle [insert_buffer -buffer_cell $master -load_pins $loads \
                    -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
                    -buffer_name ${name}_read_middle -net_name ${name}_read_middle]
      $middle setDoNotTouch 1
      lappend read_nets [[[$middle findITerm Y] getNet] getName]
      incr middles
    }
  }
}
puts "Read bus repeaters: [llength $read_nets], of which $middles halfway"

# The runs from the repeaters go on the upper signal layers, where the
# routers give them less resistance than M2 and M3.
set ::read_bus_nets $read_nets
if {[info exists ::env(READ_BUS_LAYERS_TCL)]} {
  source $::env(READ_BUS_LAYERS_TCL)
}
