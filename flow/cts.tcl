# Clock trees

source flow/settings_route.tcl
source flow/load_kit.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_dplace.odb
read_kit_liberty SS
read_sdc_strict $::env(SDC_FILE)
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]

# Clock gates and root muxes in the plan's flavour. The kit has Verilog
# models only for RVT cells, so the RTL names RVT and the swap is made here.
proc flavour_master { master_name vt } {
  global db
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_$vt" new_name
  set master [$db findMaster $new_name]
  if { $master eq "NULL" } {
    error "no master $new_name"
  }
  return $master
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { [string match ICG* $master_name] } {
    regsub {^ICGx[0-9]+} $master_name $clock_gate_size master_name
  }
  if { [string match ICG* $master_name] || [regexp {^u_[a-z0-9_]*clock_mux[0-9]*\.} $name] } {
    if { ![string match *_ASAP7_75t_$clock_cell_vt $master_name] } {
      $inst swapMaster [flavour_master $master_name $clock_cell_vt]
      incr swapped
    }
  }
}
puts "Clock cells swapped to $clock_cell_vt: $swapped"

# Take the memories' clock pins off the tree builder's view, so that it
# builds no separate macro tree; they hang on the register tree after it
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk rclk wclk} } {
      set net [$iterm getNet]
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Memory clock pins held out of the tree: [llength $macro_clock_pins]"

# One tree from each root, with the clock-gate pins among the register sinks.
# Gates of a few registers drive them directly, so that their registers lag
# the others by one gate delay; larger gates get a subtree.
set tree_nets {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^u_[a-z0-9_]*clock_mux[0-9]*\.u_mux$} [$inst getName]] } {
    lappend tree_nets [[$inst findITerm Y] getNet]
  } elseif { [string match ICG* $master_name] } {
    set gated_net [[$inst findITerm GCLK] getNet]
    if { [llength [$gated_net getITerms]] - 1 > $clock_gate_direct_sinks } {
      lappend tree_nets $gated_net
    }
  }
}
puts "Nets given trees: [llength $tree_nets]"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer_cells \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -clk_nets [join [lmap net $tree_nets { $net getName }] " "] \
  {*}[expr { [info exists ::env(CTS_EXTRA)] ? $::env(CTS_EXTRA) : "" }]

# Hang each memory clock pin on the nearest leaf buffer of its clock's tree.
# A leaf buffer drives register clock pins; the root net's tree is found from
# the nets that the tree builder named after it.
proc iterm_location { iterm } {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}
proc leaf_nets { } {
  global block
  set leaves {}
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set out [$inst findITerm Y]
    set net [$out getNet]
    if { $net eq "NULL" } {
      continue
    }
    set registers 0
    foreach sink [$net getITerms] {
      if { [[$sink getMTerm] getName] eq "CLK" && [string match *DF* [[[$sink getInst] getMaster] getName]] } {
        incr registers
      }
    }
    if { $registers > 0 } {
      lassign [iterm_location $out] x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}
proc tree_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "tree deeper than 64 levels at [$net getName]"
}
set leaves [leaf_nets]
puts "Leaf nets: [llength $leaves]"
# Each memory gets a buffer of its own beside its clock pin, a sibling of the
# nearest leaf buffer, because the pins are far from the flops and one leaf
# driving three of them gave 200 ps edges
set macro_buffer_master [$db findMaster $clock_macro_buffer]
set dbu [$block getDbUnitsPerMicron]
set memory_index 0
set memory_buffers [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  set memory [$iterm getInst]
  lassign [iterm_location $iterm] x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net lx ly
    # Only leaves that descend, through tree buffers alone, from the pin's own root net
    if { [tree_root $net] ne $root_name } {
      continue
    }
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "no leaf net for [$memory getName]"
  }
  set leaf_driver ""
  foreach leaf_iterm [$best getITerms] {
    if { [$leaf_iterm isOutputSignal] } {
      set leaf_driver [$leaf_iterm getInst]
    }
  }
  set parent_net [[$leaf_driver findITerm A] getNet]
  set memory_name [$memory getName]
  if { ![dict exists $memory_buffers $memory_name] } {
    set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_memory_$memory_index"]
    dict set memory_buffers $memory_name $buffer
    set memory_net [odb::dbNet_create $block "clknet_memory_$memory_index"]
    $memory_net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $memory_net
    # Just outside the halo, level with the pin
    $buffer setLocation [expr { round($x - ($macro_halo + 2.0) * $dbu) }] [expr { round($y) }]
    $buffer setPlacementStatus PLACED
    incr memory_index
  }
  set buffer [dict get $memory_buffers $memory_name]
  $iterm connect [[$buffer findITerm Y] getNet]
  puts [format "  %-28s %-5s from %-32s %.1f um from its leaf" [$memory getName] \
    [[$iterm getMTerm] getName] [$parent_net getName] [expr { $best_distance / double($dbu) }]]
}

# Legalize the new buffers
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move each clock gate up its tree until its registers meet the ungated
# registers of the same clock. The tree builder leaves gated branches
# unbalanced, and a gate with a subtree put its registers 100 ps late.
proc pin_of { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins $name]
}
proc arrival_of { iterm } {
  return [get_property [pin_of $iterm] arrival_max_rise]
}
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}
# The clock gate above a register, through tree buffers
proc gate_above { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master_name] } {
      return [$driver getInst]
    }
    if { ![string match BUF* $master_name] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
proc lift_clock_gates { clock_name } {
  global block
  set ungated {}
  array set gated {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    # Flat names keep their bus brackets escaped in the database
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    if { $inst eq "NULL" } {
      error "no instance for [get_full_name $pin]"
    }
    if { [string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set gate [gate_above [$clock_iterm getNet]]
    set arrival [get_property $pin arrival_max_rise]
    if { $gate eq "" } {
      lappend ungated $arrival
    } else {
      lappend gated([$gate getName]) $arrival
    }
  }
  set ungated [lsort -real $ungated]
  set target [lindex $ungated [expr { [llength $ungated] / 2 }]]
  set lifted 0
  foreach gate_name [array names gated] {
    set arrivals $gated($gate_name)
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    set excess [expr { $mean - $target }]
    set gate_iterm [[$block findInst $gate_name] findITerm CLK]
    set pin_arrival [arrival_of $gate_iterm]
    set net [$gate_iterm getNet]
    set best $net
    # Climb while the buffer input still arrives no earlier than the excess allows
    while { 1 } {
      set driver [driver_of $net]
      if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set input [[$driver getInst] findITerm A]
      if { $pin_arrival - [arrival_of $input] > $excess } {
        break
      }
      set net [$input getNet]

      # Stop below the root mux, whose weak output gave the lane gates 141 ps edges
      set upper [driver_of $net]
      if { $upper eq "" || ![string match BUF* [[[$upper getInst] getMaster] getName]] } {
        break
      }
      set best $net
    }
    if { $best ne [$gate_iterm getNet] } {
      lappend lifts([$best getName]) $gate_iterm
      set lift_nets([$best getName]) $best
      incr lifted
    }
  }

  # Hang the lifted core_clk gates of each upper net on tap buffers beside
  # that net's driver, so that the trunk carries a few pins instead of their
  # wires. The lifted gates loaded the west trunk by 76 ps.
  global db tap_index gates_per_tap
  set tap_master [$db findMaster BUFx16f_ASAP7_75t_L]
  set taps 0
  foreach net_name [array names lifts] {
    set net $lift_nets($net_name)
    set driver [driver_of $net]
    set feed ""
    if { $clock_name eq "core_clk" && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    if { $feed eq "" } {
      foreach gate_iterm $lifts($net_name) {
        $gate_iterm disconnect
        $gate_iterm connect $net
      }
      continue
    }
    # Split the gates from west to east into groups of a few, because one
    # tap driving 27 spread gates gave 120 ps of wire, and eight gave 185 ps
    set located {}
    foreach gate_iterm $lifts($net_name) {
      lappend located [list $gate_iterm {*}[iterm_location $gate_iterm]]
    }
    set located [lsort -real -index 1 $located]
    set groups [expr { ([llength $located] + $gates_per_tap - 1) / $gates_per_tap }]
    set size [expr { ([llength $located] + $groups - 1) / $groups }]
    for { set start 0 } { $start < [llength $located] } { incr start $size } {
      set group [lrange $located $start [expr { $start + $size - 1 }]]
      set tap [odb::dbInst_create $block $tap_master "clkbuf_tap_$tap_index"]
      set tap_net [odb::dbNet_create $block "clknet_tap_$tap_index"]
      $tap_net setSigType CLOCK
      [$tap findITerm A] connect $feed
      [$tap findITerm Y] connect $tap_net
      set box [[$driver getInst] getBBox]
      $tap setLocation [$box xMin] [$box yMin]
      $tap setPlacementStatus PLACED
      foreach entry $group {
        set gate_iterm [lindex $entry 0]
        $gate_iterm disconnect
        $gate_iterm connect $tap_net
      }
      incr tap_index
      incr taps
    }
  }
  puts [format "Clock %s: %d gates, %d lifted, %d taps, ungated median %.1f ps" $clock_name \
    [array size gated] $lifted $taps $target]
}
set tap_index 0
set gates_per_tap 4
if { $clock_gate_lift } {
  foreach clock_name {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
    lift_clock_gates $clock_name
    estimate_parasitics -placement
  }
}

# Drop buffers left with no load
set dropped 1
while { $dropped } {
  set dropped 0
  foreach inst [$block getInsts] {
    set out [$inst findITerm Y]
    if { ![string match BUF* [[$inst getMaster] getName]] || $out eq "NULL" || [$out getNet] eq "NULL" } {
      continue
    }
    set net [$out getNet]
    if { [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr dropped
    }
  }
}

# Legalize the taps
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach clock [all_clocks] {
  report_clock_latency -clock [get_name $clock]
}
report_clock_slacks "clock trees, ideal budgets, SS"

# Count the clock buffers
set clock_buffers 0
foreach inst [$block getInsts] {
  set out [$inst findITerm Y]
  if { [string match BUF* [[$inst getMaster] getName]] && $out ne "NULL" && [$out getNet] ne "NULL"
       && [[$out getNet] getSigType] eq "CLOCK" } {
    incr clock_buffers
  }
}
puts "Clock buffers: $clock_buffers"

global_connect
write_db $build_dir/7_cts.odb
