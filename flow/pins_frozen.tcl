# ----------------------------------------------------------------------------
# pins_frozen.tcl : signal pins copied from another block's DEF
# ----------------------------------------------------------------------------

# The 1.2 GHz grade takes release 1.2's place in the chip floorplan, so each
# signal pin gets the layer, shape and place that release 1.2's placed DEF
# gives it. A pin that the DEF lacks, or a DEF pin that the netlist lacks,
# stops the floorplan.
set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set dbu      [$block getDbUnitsPerMicron]
set def_file $::env(PIN_SOURCE_DEF)

set handle [open $def_file]
set text   [read $handle]
close $handle

if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
  error "no distance units in $def_file"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_section]} {
  error "no PINS section in $def_file"
}
set scale [expr {double($dbu) / $def_units}]

# ==========================================================================
# Pins
# ==========================================================================

set copied 0
foreach entry [split $pin_section ";"] {
  if {![regexp {^\s*- (\S+) } $entry -> name] || [string match "*+ SPECIAL*" $entry]} {
    continue
  }
  set shape {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)}
  set place {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$}
  if {![regexp $shape $entry -> layer_name x0 y0 x1 y1] || ![regexp $place [string trim $entry] -> x y]} {
    error "pin $name in $def_file: not one shape placed north"
  }

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of $def_file is not a port of the netlist"
  }
  set layer [$tech findLayer $layer_name]
  set bpin  [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer \
    [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
    [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
  # The stock flow runs the pin placer at placement whatever the floorplan
  # did, and it moves every pin that is not firm.
  $bpin setPlacementStatus FIRM
  incr copied
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin in $def_file"
  }
}
puts "Pins copied from $def_file: $copied"
