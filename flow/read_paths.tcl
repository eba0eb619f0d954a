# ----------------------------------------------------------------------------
# read_paths.tcl : SRAM read paths and the alignment loop
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) [file rootname $::env(STAGE_DB)].sdc
source [file join [file dirname [info script]] clock_arrivals.tcl]

# A routed block is read with its tree and parasitics. A placed one has
# ideal clocks and estimated wires, and its SRAM clocks take the planned
# advance as an ideal latency, so that both sides of each SRAM see the
# schedule.
if {$::env(STAGE_SPEF) ne ""} {
  set ::clock_tree_built 1
  source $::env(CTS_SDC_FILE)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_SPEF)
  }
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set advance [sram_advance $inst slow]
      set_clock_latency [expr {-double($advance)}] [get_pins [$inst getName]/clk]
    }
  }
}

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(READ_PATHS_REPORT) w]
set count  $::env(READ_PATHS_COUNT)

proc line {args} {
  global report
  puts $report [format {*}$args]
}

# ==========================================================================
# Nets and cells along a path
# ==========================================================================

# Routed length of a net by layer, in um. A net without wires counts its
# bounding box on layer "est".
proc layer_lengths {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set box [$net getTermBBox]
    return [list est [expr {([$box dx] + [$box dy]) / $dbu}]]
  }
  set lengths {}
  set previous ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {$previous ne "" && [lindex $previous 0] eq $layer} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 1]) + abs([lindex $point 1] - [lindex $previous 2])}]
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $step / $dbu : $step / $dbu}]
      }
      set previous [list $layer [lindex $point 0] [lindex $point 1]]
    } elseif {$opcode != $odb::dbWireDecoder_VIA && $opcode != $odb::dbWireDecoder_TECH_VIA} {
      set previous ""
    }
  }
  return $lengths
}

proc total {lengths} {
  set sum 0.0
  dict for {layer length} $lengths {
    set sum [expr {$sum + $length}]
  }
  return $sum
}

proc place_of {inst} {
  global dbu
  lassign [$inst getLocation] x y
  format "%.0f,%.0f" [expr {$x / $dbu}] [expr {$y / $dbu}]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Summary of one path: its wires (total and longest, with layers), its
# repeaters, the first gate after the macro and the capturing register
proc path_summary {path} {
  set points    [get_property $path points]
  set wire_sum  0.0
  set longest   0.0
  set layers    ""
  set repeaters 0
  set first     ""
  set nets      {}
  set wire_time 0.0
  set previous  ""
  foreach point $points {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    set db_pin  [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && [$db_pin isInputSignal] && $previous ne ""} {
      set wire_time [expr {$wire_time + $arrival - $previous}]
      set net [$db_pin getNet]
      if {[lsearch -exact $nets [$net getName]] < 0} {
        lappend nets [$net getName]
        set lengths  [layer_lengths $net]
        set length   [total $lengths]
        set wire_sum [expr {$wire_sum + $length}]
        if {$length > $longest} {
          set longest $length
          set layers  [join [lmap {layer value} $lengths {format "%s %.0f" $layer $value}] ", "]
        }
      }
      set inst [$db_pin getInst]
      if {[is_repeater $inst]} {
        incr repeaters
      } elseif {$first eq "" && ![[$inst getMaster] isBlock]} {
        set first $inst
      }
    }
    set previous $arrival
  }
  set end_pin  [sta::sta_to_db_pin [get_property [lindex $points end] pin]]
  set source   [sta::sta_to_db_pin [get_property [lindex $points 1] pin]]
  set fanout   [expr {$source eq "NULL" ? 0 : [llength [[$source getNet] getITerms]] - 1}]
  set register [expr {$end_pin eq "NULL" ? "port" : [place_of [$end_pin getInst]]}]
  set gate     [expr {$first eq "" ? "-" : [place_of $first]}]
  list $wire_sum $longest $layers $repeaters $fanout $gate $register $wire_time $nets
}

proc path_table {title paths} {
  line "%s" $title
  line "%8s %7s %7s %7s %4s %4s %9s %9s  %-34s  %s" slack wire longest "wire ps" rep fan gate register \
    "longest net, um by layer" endpoint
  foreach path $paths {
    lassign [path_summary $path] wire_sum longest layers repeaters fanout gate register wire_time
    line "%8.1f %7.0f %7.0f %7.1f %4d %4d %9s %9s  %-34s  %s" [get_property $path slack] $wire_sum $longest \
      $wire_time $repeaters $fanout $gate $register $layers [get_full_name [get_property $path endpoint]]
  }
  line ""
}

# ==========================================================================
# Read paths of each SRAM
# ==========================================================================

# The nets of each macro's worst path go to a list, which the picture of
# these paths highlights.
set net_list [open $::env(READ_PATHS_NETS) w]

line "Slack, wire and place in ps and um at the slow corner. wire is all wire on the path, longest"
line "its longest net, wire ps the time in wires, rep the repeaters, fan the loads of the"
line "macro's output, gate the first logic cell and register the capturing register (x,y)."
line ""

set deskew {}
set reassembly {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      lappend deskew $inst
    } else {
      lappend reassembly $inst
    }
  }
}

foreach inst [concat $deskew $reassembly] {
  set name  [$inst getName]
  set clock [get_pins -of_objects [get_cells [sta::db_to_sta_inst $inst]] -filter "name == clk"]
  set limit [expr {[lsearch -exact $deskew $inst] >= 0 ? $count : 1}]
  set paths [find_timing_paths -from $clock -path_delay max -scene slow \
               -group_path_count $limit -endpoint_path_count 1]
  path_table "Read paths of $name at [place_of $inst]" $paths
  puts $net_list [list $name [lindex [path_summary [lindex $paths 0]] end]]
}

# ==========================================================================
# Alignment loop
# ==========================================================================

# The compare of the five heads ends at the aligner's registers, and the
# pointer advance starts there and ends in the receive planes.
set align_registers [get_cells -filter "is_sequential == true" u_align.*]
set compare [find_timing_paths -to $align_registers -path_delay max -scene slow \
               -group_path_count $count -endpoint_path_count 1]
path_table "Alignment compare, into the aligner" $compare

set plane_registers [get_cells -filter "is_sequential == true" g_rx*]
set advance [find_timing_paths -from $align_registers -to $plane_registers -path_delay max -scene slow \
               -group_path_count $count -endpoint_path_count 1]
path_table "Pointer advance, from the aligner into the planes" $advance

# ==========================================================================
# Read issue
# ==========================================================================

# The aligner's decision register drives every deskew SRAM's read enable
# and address in the next cycle, into the SRAM's early clock.
foreach inst $deskew {
  set inputs [get_pins -of_objects [get_cells [sta::db_to_sta_inst $inst]] -filter "direction == input"]
  set paths  [find_timing_paths -from $align_registers -to $inputs -path_delay max -scene slow \
                -group_path_count [expr {min($count, 5)}] -endpoint_path_count 1]
  path_table "Read issue, from the aligner into [$inst getName] at [place_of $inst]" $paths
}

puts $net_list [list alignment [lindex [path_summary [lindex $compare 0]] end]]
puts $net_list [list advance [lindex [path_summary [lindex $advance 0]] end]]
close $net_list
close $report
