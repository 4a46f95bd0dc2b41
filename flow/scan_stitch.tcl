# Scan chain stitching

source flow/settings.tcl
source flow/load_kit.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_gplace.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock net back through buffers and clock gates to its root mux
proc net_clock { net } {
  global scan_clock_muxes net_clocks
  if { $net eq "NULL" } {
    return none
  }
  if { [info exists net_clocks($net)] } {
    return $net_clocks($net)
  }
  set clock none
  set driver [driver_of $net]
  if { $driver ne "NULL" } {
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    set top_name [lindex [split [string map {\\ {}} [$source getName]] ./] 0]
    if { [dict exists $scan_clock_muxes $top_name] } {
      set clock [dict get $scan_clock_muxes $top_name]
    } elseif { [string match ICG* $master] } {
      set clock [net_clock [[$source findITerm CLK] getNet]]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set clock [net_clock [[$source findITerm A] getNet]]
    }
  }
  set net_clocks($net) $clock
  return $clock
}

# Drop a tie cell once its last load has gone
proc drop_tie { tie_output } {
  set net [$tie_output getNet]
  if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  odb::dbInst_destroy [$tie_output getInst]
  odb::dbNet_destroy $net
  return 1
}

proc pin_location { name } {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order flops as a serpentine along the long side of their bounding box,
# from the corner nearest the chain's scan input pin. Index 1 is x and 2 is y.
proc serpentine { flops pin } {
  foreach axis {1 2} {
    set values [lmap flop $flops { lindex $flop $axis }]
    set low($axis) [tcl::mathfunc::min {*}$values]
    set high($axis) [tcl::mathfunc::max {*}$values]
    set span($axis) [expr { max($high($axis) - $low($axis), 1) }]
    set pin_low($axis) [expr { abs([lindex $pin $axis-1] - $low($axis)) <= abs([lindex $pin $axis-1] - $high($axis)) }]
  }
  set along [expr { $span(1) >= $span(2) ? 1 : 2 }]
  set across [expr { 3 - $along }]

  # Bands that balance the walk along them against the steps across them
  set bands [expr { max(1, round(sqrt([llength $flops] * $span($across) / (3.0 * $span($along))))) }]
  set band_width [expr { double($span($across)) / $bands }]

  set keyed {}
  foreach flop $flops {
    set band [expr { min($bands - 1, int(([lindex $flop $across] - $low($across)) / $band_width)) }]
    if { !$pin_low($across) } {
      set band [expr { $bands - 1 - $band }]
    }
    set position [lindex $flop $along]
    if { ($band % 2 == 0) != $pin_low($along) } {
      set position [expr { -$position }]
    }
    lappend keyed [list $band $position $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $ordered { lindex $entry 2 }]
}

# Read the synchronizer stages named by synthesis
set plain_names [dict create]
set handle [open $build_dir/synth/plain_flops.txt r]
foreach line [split [read $handle] "\n"] {
  if { [string trim $line] ne "" } {
    dict set plain_names [string trim $line] 1
  }
}
close $handle

# Collect the scan flops by root clock and take the tie cells off their scan inputs
set flops_by_clock [dict create]
set input_ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] } {
    continue
  }

  # A falling-edge flop would need a lockup latch between it and its neighbours
  if { ![string match "${scan_flop_cell}_ASAP7_75t_*" $master] } {
    error "[$inst getName] is $master, which the chains do not take"
  }
  if { [dict exists $plain_names [string map {\\ {}} [$inst getName]]] } {
    error "synchronizer stage [$inst getName] is a scan flop"
  }

  set scan_input [$inst findITerm SI]
  set tie_net [$scan_input getNet]
  if { $tie_net ne "NULL" } {
    set tie_output [driver_of $tie_net]
    if { $tie_output eq "NULL" || ![string match TIELO* [[[$tie_output getInst] getMaster] getName]] } {
      error "[$inst getName]/SI is driven by other than a tie cell"
    }
    $scan_input disconnect
    incr input_ties [drop_tie $tie_output]
  }

  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set clock [net_clock [[$inst findITerm CLK] getNet]]
  if { $clock eq "none" } {
    error "[$inst getName] has no clock path back to a root clock mux"
  }
  dict lappend flops_by_clock $clock [list $inst $x $y]
}

# Plan one chain for each listed clock and share the rest among core_clk strips
set chain_count 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*} [$bterm getName]] } {
    incr chain_count
  }
}
set shared_chains [expr { $chain_count - [llength $scan_chain_clocks] }]
if { $shared_chains < 1 } {
  error "$chain_count scan inputs leave no chain for $scan_shared_clock"
}
dict for {clock flops} $flops_by_clock {
  if { $clock ni $scan_chain_clocks && $clock ne $scan_shared_clock } {
    error "[llength $flops] scan flops on $clock have no chain"
  }
}

set chains {}
foreach clock $scan_chain_clocks {
  if { ![dict exists $flops_by_clock $clock] } {
    error "no scan flops on $clock"
  }
  lappend chains [list $clock [serpentine [dict get $flops_by_clock $clock] [pin_location "scan_in\[[llength $chains]\]"]]]
}

# Cut the core_clk flops into strips of equal count, west to east
set shared [lsort -integer -index 1 [dict get $flops_by_clock $scan_shared_clock]]
set total [llength $shared]
set first 0
for {set strip 0} {$strip < $shared_chains} {incr strip} {
  set size [expr { $total / $shared_chains + ($strip < $total % $shared_chains ? 1 : 0) }]
  set group [lrange $shared $first [expr { $first + $size - 1 }]]
  incr first $size
  lappend chains [list $scan_shared_clock [serpentine $group [pin_location "scan_in\[[llength $chains]\]"]]]
}

# Stitch each chain: scan_in through a buffer to the first SI, each QN to the next SI, and the last QN
# through a buffer to scan_out. SDFHx1 has only QN, so every flop inverts.
set buffer_master [$db findMaster $scan_port_buffer_cell]
set link_buffer_master [$db findMaster $scan_link_buffer_cell]
set link_buffers 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
file mkdir $build_dir/scan
set order_file [open $build_dir/scan/chain_order.txt w]
set summary [list [format "%-5s %-9s %6s %-9s %9s  %s" chain domain length scan_out wire_um "first flop / last flop"]]
set output_ties 0
set index 0
foreach chain $chains {
  lassign $chain clock flops

  # Buffer the scan input at its pin, as the placer did for the other ports
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set link [odb::dbNet_create $block "scan_in_buffered_$index"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [$in_port getNet]
  [$buffer findITerm Y] connect $link
  $buffer setLocation [lindex [pin_location "scan_in\[$index\]"] 0] [expr { [[$block getCoreArea] yMax] - $row_height }]
  $buffer setPlacementStatus PLACED

  set wire 0
  set position 0
  foreach flop $flops {
    lassign $flop inst x y
    if { $position > 0 } {
      set distance [expr { abs($x - $last_x) + abs($y - $last_y) }]
      set wire [expr { $wire + $distance }]
      if { $distance > $scan_link_buffer_length * $dbu } {
        set buffer [odb::dbInst_create $block $link_buffer_master "scan_link_buffer_${index}_$position"]
        [$buffer findITerm A] connect $link
        set link [odb::dbNet_create $block "scan_link_${index}_$position"]
        [$buffer findITerm Y] connect $link
        $buffer setLocation {*}[$last_inst getLocation]
        $buffer setPlacementStatus PLACED
        incr link_buffers
      }
    }
    [$inst findITerm SI] connect $link
    set output [$inst findITerm QN]
    set link [$output getNet]
    if { $link eq "NULL" } {
      set link [odb::dbNet_create $block "scan_output_${index}_$position"]
      $output connect $link
    }
    set last_inst $inst
    set last_x $x
    set last_y $y
    puts $order_file "$index $position $clock [$inst getName]"
    incr position
  }

  # Replace the RTL's constant on scan_out
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $port_net]
  if { $driver ne "NULL" } {
    if { ![string match TIE* [[[$driver getInst] getMaster] getName]] || [llength [$port_net getITerms]] > 1 } {
      error "scan_out\[$index\] has other drivers or loads than a tie cell"
    }
    $driver disconnect
    odb::dbInst_destroy [$driver getInst]
    incr output_ties
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $port_net

  # Put the buffer on the last flop, for the detailed placer to legalize
  set last [lindex $flops end 0]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  set length [llength $flops]
  lappend summary [format "%-5d %-9s %6d %-9s %9.1f  %s / %s" $index $clock $length \
    [expr { $length % 2 ? "inverted" : "true" }] [expr { $wire / double($dbu) }] \
    [string map {\\ {}} [[lindex $flops 0 0] getName]] [string map {\\ {}} [$last getName]]]
  incr index
}
close $order_file

set handle [open $build_dir/scan/chains.rpt w]
puts $handle [join $summary "\n"]
close $handle
puts [join $summary "\n"]

# Tie the buffers to the supplies
global_connect

# Report cells and utilization after the stitch
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  incr cells
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]
puts [format "Scan chains: %d, tie cells removed: %d from scan inputs and %d from scan_out, link buffers: %d, cells: %d, utilization %.1f%%" \
  $chain_count $input_ties $output_ties $link_buffers $cells [expr { 100 * $cell_area / $core_area }]]

write_db $build_dir/5_scan.odb
