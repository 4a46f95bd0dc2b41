# Floorplan and scan check

source flow/settings.tcl

set build_dir [expr { [info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow" }]
set odb_file [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/6_dplace.odb" }]
set floorplan_file [expr { [info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build_dir/3_floorplan.odb" }]
set plain_file $build_dir/synth/plain_flops.txt

foreach file [list $odb_file $floorplan_file $plain_file] {
  if { ![file exists $file] } {
    puts "FAIL: $file is missing"
    exit 1
  }
}

read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result { name passed detail } {
  global failures
  puts [format "%-22s %-4s %s" $name [expr { $passed ? "PASS" : "FAIL" }] $detail]
  if { !$passed } {
    incr failures
  }
}

proc microns { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

proc area_of { inst } {
  set master [$inst getMaster]
  return [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
}

puts "Checking $odb_file against $floorplan_file"

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_width [expr { $core_right - $core_left }]
set core_area [expr { $core_width * ($core_top - $core_bottom) }]
set die [$block getDieArea]

# Measure utilization as cells, taps and macros over the core
proc utilization { target_block } {
  global core_area
  set used 0.0
  foreach inst [$target_block getInsts] {
    set used [expr { $used + [area_of $inst] }]
  }
  return [expr { $used / $core_area }]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set start [utilization $floorplan_block]
set placed [utilization $block]
result start_utilization [expr { abs($start - $start_utilization) <= $utilization_tolerance }] \
  [format "%.1f%% at the floorplan, target %.0f%% +/- %.0f, %.1f%% placed" \
    [expr { 100 * $start }] [expr { 100 * $start_utilization }] [expr { 100 * $utilization_tolerance }] [expr { 100 * $placed }]]

# Check macro orientation and region
proc region_x { name } {
  global region_bounds core_left core_width
  lassign [dict get $region_bounds $name] low high
  return [list [expr { $core_left + $low * $core_width }] [expr { $core_left + $high * $core_width }]]
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

set wrong_orientation 0
set outside_region 0
set keepout_cells 0
set halo [expr { round($macro_halo * $dbu) }]
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  if { $orientation ni {R0 MY} } {
    puts "  $name is $orientation"
    incr wrong_orientation
  }

  if { [regexp {u_bank(\d)[./]u_data\d[./]u_macro$} $name -> bank] } {
    set region bank$bank
  } elseif { [regexp {u_bank\d[./]u_meta[./]u_macro$|u_tracker[./]u_table\d[./]u_macro$} $name] } {
    set region middle
  } else {
    puts "  $name belongs to no region"
    incr outside_region
    continue
  }
  lassign [region_x $region] low high
  set box [$inst getBBox]
  set x_low [microns [$box xMin]]
  set x_high [microns [$box xMax]]
  if { $x_low < $low || $x_high > $high || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
    puts [format "  %s spans x %.2f to %.2f, outside %s (%.2f to %.2f)" $name $x_low $x_high $region $low $high]
    incr outside_region
  }
}

# Check each keep-out for a blockage, no rows and, once legalized, no cells
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }] [$inst getName]]
}

proc overlaps { box x1 y1 x2 y2 } {
  return [expr { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 }]
}

set keepout_faults 0
foreach keepout $keepouts {
  lassign $keepout x1 y1 x2 y2 macro
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2 } {
      set covered 1
    }
  }
  if { !$covered } {
    puts "  $macro has no placement blockage over its keep-out"
    incr keepout_faults
  }
  foreach row [$block getRows] {
    if { [overlaps [$row getBBox] $x1 $y1 $x2 $y2] } {
      puts "  row [$row getName] runs into the keep-out of $macro"
      incr keepout_faults
      break
    }
  }
}

set legalized [expr { ![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global" }]
set keepout_cells 0
if { $legalized } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2 macro
      if { [overlaps $box $x1 $y1 $x2 $y2] } {
        if { $keepout_cells < 5 } {
          puts "  [$inst getName] lies in the keep-out of $macro"
        }
        incr keepout_cells
        break
      }
    }
  }
}

result macro_orientation [expr { $wrong_orientation == 0 && [llength $macros] == 12 }] "[llength $macros] macros, $wrong_orientation not R0 or MY"
result macro_regions [expr { $outside_region == 0 }] "$outside_region outside their regions"
result macro_keepouts [expr { $keepout_faults == 0 && $keepout_cells == 0 }] \
  [format "%.1f um keep-outs, %d without blockage or with rows, %d cells inside%s" $macro_halo $keepout_faults $keepout_cells \
    [expr { $legalized ? "" : " (cells not judged before legalizing)" }]]

# Check each port against its planned edge
proc port_side { bterm } {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      if { [$box yMax] == [$die yMax] } {
        return [list north $x]
      }
      if { [$box yMin] == [$die yMin] } {
        return [list south $x]
      }
      if { [$box xMin] == [$die xMin] } {
        return [list west $x]
      }
      if { [$box xMax] == [$die xMax] } {
        return [list east $x]
      }
    }
  }
  return [list none 0]
}

set lane_half_width [expr { $core_width / 8.0 }]
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  lassign [port_side $bterm] side x
  set x [microns $x]
  if { [regexp {^rx_(clk|rst_n|valid|start|skp)(\d)$|^rx_data(\d)\[} $name -> kind lane data_lane] } {
    set lane [expr { $lane ne "" ? $lane : $data_lane }]
    set centre [expr { $core_left + [lindex $lane_centres $lane] * $core_width }]
    set ok [expr { $side eq "south" && abs($x - $centre) <= $lane_half_width }]
    set plan "south under lane $lane"
  } elseif { $name in {core_clk core_rst_n scan_clk} } {
    lassign [region_x middle] low high
    set ok [expr { $side eq "south" && $x >= $low && $x <= $high }]
    set plan "south middle"
  } elseif { [regexp {^h} $name] } {
    lassign [region_x ahb] low high
    set ok [expr { $side eq "north" && $x >= $low && $x <= $high }]
    set plan "north west end"
  } elseif { [regexp {^tx_} $name] } {
    lassign [region_x middle] low high
    set ok [expr { $side eq "north" && $x >= $low && $x <= $high }]
    set plan "north middle"
  } elseif { [regexp {^scan_(mode|en|in|out)} $name] } {
    set ok [expr { $side eq "north" }]
    set plan "north"
  } else {
    set ok 0
    set plan "no plan"
  }
  incr checked
  if { !$ok } {
    if { $misplaced < 10 } {
      puts [format "  %s is on the %s edge at x %.2f, planned %s" $name $side $x $plan]
    }
    incr misplaced
  }
}
result port_edges [expr { $misplaced == 0 && $checked > 0 }] "$checked ports, $misplaced off their planned edge"

# Check the routing layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set signal_top [$block getMaxRoutingLayer]
set clock_top [$block getMaxLayerForClock]
set settings_top [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set settings_clock_top [[$tech findLayer [lindex $clock_layers end]] getRoutingLevel]
set layers_ok [expr { $signal_top > 0 && $signal_top <= $top_level && $clock_top <= $top_level \
  && $settings_top <= $top_level && $settings_clock_top <= $top_level }]
result routing_layers $layers_ok "signal top M$signal_top, clock top M$clock_top, limit $top_signal_layer"

# Check that every flop but the synchronizer stages is a scan flop
set plain_names [dict create]
set handle [open $plain_file r]
foreach line [split [read $handle] "\n"] {
  if { [string trim $line] ne "" } {
    dict set plain_names [string trim $line] 1
  }
}
close $handle

set scan_flops 0
set plain_flops 0
set wrong_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFF|SDF|ASYNC_DFF)} $master] } {
    continue
  }
  set plain [dict exists $plain_names [string map {\\ {}} [$inst getName]]]
  if { $plain && [regexp {^DFF} $master] } {
    incr plain_flops
  } elseif { !$plain && [regexp "^${scan_flop_cell}_ASAP7_75t_" $master] } {
    incr scan_flops
  } else {
    if { $wrong_flops < 5 } {
      puts "  [$inst getName] is $master"
    }
    incr wrong_flops
  }
}
result scan_flops [expr { $wrong_flops == 0 && $scan_flops > 0 }] \
  "$scan_flops $scan_flop_cell, $plain_flops plain synchronizer stages, $wrong_flops others"

# Check the scan chains
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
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
    set top_name [lindex [split [plain_name $source] ./] 0]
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

# Follow a net forward through buffers to the scan inputs and scan outputs that it reaches
proc scan_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SI" } {
      lappend sinks [list flop $inst]
    } elseif { $pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      set output_net [[$inst findITerm Y] getNet]
      if { $output_net ne "NULL" } {
        lappend sinks {*}[scan_sinks $output_net]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out\[*} [$bterm getName]] } {
      lappend sinks [list port [$bterm getName]]
    }
  }
  return $sinks
}

# Follow a net back through buffers and inverters to the flop that drives it
proc source_flop { net } {
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(DFF|SDF)} $master] } {
      return $inst
    }
    if { ![regexp {^(BUF|HB|INV)} $master] } {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set chain_faults [dict create ports 0 domains 0 synchronizers 0 ends 0]
proc chain_fault { kind message } {
  global chain_faults
  if { [dict get $chain_faults $kind] < 5 } {
    puts "  $message"
  }
  dict incr chain_faults $kind
}

# Name the synchronizers' first stages, which no other stage feeds
set first_stages [dict create]
set scan_flop_list {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    lappend scan_flop_list $inst
  }
  if { [dict exists $plain_names [plain_name $inst]] } {
    set source [source_flop [[$inst findITerm D] getNet]]
    if { $source eq "NULL" || ![dict exists $plain_names [plain_name $source]] } {
      dict set first_stages [plain_name $inst] 1
    }
  }
}

set chain_count 0
set out_count 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*} [$bterm getName]] } {
    incr chain_count
  }
  if { [string match {scan_out\[*} [$bterm getName]] } {
    incr out_count
  }
}

# Trace every chain from scan_in to scan_out
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set planned [expr { $chain < [llength $scan_chain_clocks] ? [lindex $scan_chain_clocks $chain] : $scan_shared_clock }]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set sinks {}
  if { $in_port ne "NULL" && [$in_port getNet] ne "NULL" } {
    set sinks [scan_sinks [$in_port getNet]]
  }
  set length 0
  while { 1 } {
    if { [llength $sinks] != 1 } {
      chain_fault ports "chain $chain breaks or forks after $length flops ([llength $sinks] scan loads)"
      break
    }
    lassign [lindex $sinks 0] kind sink
    if { $kind eq "port" } {
      if { $sink ne "scan_out\[$chain\]" } {
        chain_fault ports "chain $chain comes out at $sink"
      }
      break
    }
    if { [dict exists $on_chain $sink] } {
      chain_fault ports "chain $chain meets [$sink getName] a second time"
      break
    }
    dict set on_chain $sink $chain
    incr length
    set clock [net_clock [[$sink findITerm CLK] getNet]]
    if { $clock ne $planned } {
      chain_fault domains "chain $chain on $planned holds [$sink getName] on $clock"
    }
    if { [dict exists $plain_names [plain_name $sink]] } {
      chain_fault synchronizers "chain $chain holds synchronizer stage [$sink getName]"
    }
    set output_net [[$sink findITerm QN] getNet]
    set sinks {}
    if { $output_net ne "NULL" } {
      set sinks [scan_sinks $output_net]
    }
  }
  lappend lengths $length

  # Judge the end from the port back
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set last NULL
  if { $out_port ne "NULL" } {
    set last [source_flop [$out_port getNet]]
  }
  if { $last eq "NULL" } {
    chain_fault ports "scan_out\[$chain\] is driven by no flop"
  } elseif { [dict exists $first_stages [plain_name $last]] } {
    chain_fault ends "chain $chain ends on synchronizer first stage [$last getName]"
  }
}

# Check every scan flop for a chain and every scan input for its source
set unchained 0
foreach inst $scan_flop_list {
  if { ![dict exists $on_chain $inst] } {
    if { $unchained < 5 } {
      puts "  [$inst getName] is on no chain"
    }
    incr unchained
  }
  set source [source_flop [[$inst findITerm SI] getNet]]
  if { $source ne "NULL" && [dict exists $plain_names [plain_name $source]] } {
    chain_fault synchronizers "synchronizer stage [$source getName] drives the scan input of [$inst getName]"
  }
}

# Compare the lengths of the shared clock's chains
set dedicated [llength $scan_chain_clocks]
set shared_lengths [lrange $lengths $dedicated end]
set length_text {}
foreach clock $scan_chain_clocks length [lrange $lengths 0 [expr { $dedicated - 1 }]] {
  lappend length_text "$clock $length"
}
if { [llength $shared_lengths] > 0 } {
  set shortest [tcl::mathfunc::min {*}$shared_lengths]
  set longest [tcl::mathfunc::max {*}$shared_lengths]
  lappend length_text "$scan_shared_clock [llength $shared_lengths] chains of $shortest to $longest"
} else {
  set shortest 0
  set longest 0
}
set balanced [expr { $shortest > 0 && $longest <= $shortest * (1 + $scan_length_tolerance) }]

result chain_ports [expr { [dict get $chain_faults ports] == 0 && $chain_count > $dedicated && $out_count == $chain_count }] \
  "$chain_count scan_in and $out_count scan_out ports, [dict get $chain_faults ports] faults"
result chain_domains [expr { [dict get $chain_faults domains] == 0 && $unchained == 0 && [llength $scan_flop_list] > 0 }] \
  "[dict size $on_chain] of [llength $scan_flop_list] scan flops chained, [dict get $chain_faults domains] off their chain's clock, $unchained on no chain"
result chain_lengths $balanced "[join $length_text {, }] flops (limit [expr { round(100 * $scan_length_tolerance) }]%)"
result chain_synchronizers [expr { [dict get $chain_faults synchronizers] == 0 }] \
  "[dict get $chain_faults synchronizers] synchronizer stages on chains or feeding a scan input"
result chain_ends [expr { [dict get $chain_faults ends] == 0 && [dict size $first_stages] > 0 }] \
  "[dict size $first_stages] synchronizer first stages, [dict get $chain_faults ends] chains ending on one"

if { $failures > 0 } {
  puts "Floorplan check: FAIL ($failures)"
  exit 1
}
puts "Floorplan check: PASS"
