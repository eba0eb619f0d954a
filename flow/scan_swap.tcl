# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to their scan twins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]

# Until the chains are stitched, SE rides on scan_en and SI on a tie-low
# cell. One tie serves a run of flops of the same register, which lie
# close, and is kept from the repair, which would give every pin its own.
set flops_per_tie 16
set swapped       0
set tie_net       ""
set ties          {}

# Flops to swap, in name order so runs of a register share a tie
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}

# The twin has two more pins, so the flop is rebuilt in place under its own
# name rather than swapped.
proc rebuild_as {inst twin} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}.plain
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  return $flop
}

foreach entry [lsort -index 0 $flops] {
  set inst        [lindex $entry 1]
  set master_name [[$inst getMaster] getName]
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name ([$inst getName])"
  }
  set flop [rebuild_as $inst $twin]

  if {$swapped % $flops_per_tie == 0} {
    set tie_name [format "scan_tie_%05d" [expr {$swapped / $flops_per_tie}]]
    set tie      [odb::dbInst_create $block $tie_master $tie_name]
    set tie_net  [odb::dbNet_create $block $tie_name]
    [$tie findITerm $tie_pin] connect $tie_net
    lappend ties $tie_name
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr swapped
}

# Ties kept as built
foreach tie_name $ties {
  set_dont_touch [get_cells $tie_name]
  set_dont_touch [get_nets $tie_name]
}

puts "Scan swap: $swapped flops, [expr {($swapped + $flops_per_tie - 1) / $flops_per_tie}] tie cells"

# Exceptions that named the old flops went with them, so the constraints
# are read again to bind them to the scan flops of the same names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
