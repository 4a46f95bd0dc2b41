# Global placement and repair

source flow/settings.tcl
source flow/load_kit.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_pdn.odb
read_kit_liberty SS
read_sdc_strict $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $dont_use_cells

# Strip the synthesis buffers, which made each timing-driven pass of the placer about three times as long
remove_buffers

# Buffer every port
buffer_ports -buffer_cell $port_buffer_cell

# Buffer scan_mode beside each root mux. buffer_ports leaves out an input
# under case analysis, and one port wire to every mux gave 0.59 ns edges.
set block [ord::get_db_block]
set mode_net [[$block findBTerm scan_mode] getNet]
set mode_buffers 0
foreach mux [$block getInsts] {
  if { ![regexp {^(u_[a-z0-9_]*clock_mux[0-9]*)\.u_mux$} [$mux getName] -> prefix] } {
    continue
  }
  set loads {}
  foreach iterm [$mode_net getITerms] {
    if { [string match "${prefix}.*" [[$iterm getInst] getName]] } {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [$mux getLocation] x y
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$primary_vt -net scan_mode -load_pins $loads \
    -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] -buffer_name scan_mode_buffer
  incr mode_buffers
}
set mode_box [[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$primary_vt -net scan_mode -buffer_name scan_mode_buffer \
  -location [list [expr { [$mode_box xMin] / 1000.0 }] [expr { [$mode_box yMin] / 1000.0 - 1.0 }]]
puts "scan_mode buffers: [expr { $mode_buffers + 1 }]"

# Take the port registers out of their fence for global placement. This
# OpenROAD counts the fixed cells of the whole core against a region's own
# area, so a fence as small as port_flops gives a negative free area
# (GPL-0302) and the placer diverges at its first step (GPL-0304).
set port_region [$block findRegion port_flops]
set port_group [$block findGroup port_flops]
set port_cells [lmap inst [$port_group getInsts] { $inst getName }]

# Add the port buffers that they feed, so that no port net leaves the strip
set port_buffers {}
foreach inst [$port_group getInsts] {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set buffer [$load getInst]
      if { [$load isInputSignal] && [[$buffer getMaster] getName] eq $port_buffer_cell &&
           [llength [[[$buffer findITerm Y] getNet] getBTerms]] > 0 } {
        lappend port_buffers [$buffer getName]
      }
    }
  }
}
foreach name $port_cells {
  $port_group removeInst [$block findInst $name]
}
odb::dbGroup_destroy $port_group
set port_cells [concat $port_cells [lsort -unique $port_buffers]]

# Place timing-driven at the real clock
global_placement -timing_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding \
  -timing_driven_net_weight_max $timing_net_weight_max \
  -keep_resize_below_overflow $keep_resize_below_overflow

# Find the mean x of the output pins that a fenced cell reaches through
# fenced cells
proc port_pin_x { inst depth } {
  global block port_group
  set pins {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend pins [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if { $depth < 3 && [$load isInputSignal] && [$cell getGroup] eq $port_group } {
        lappend pins {*}[port_pin_x $cell [expr { $depth + 1 }]]
      }
    }
  }
  return $pins
}

# Return the port registers and their buffers to the fence. Each goes to
# the point of its strip nearest to the mean x of its pins, at the height
# that global placement gave it, and a register behind a gate to the point
# nearest to itself. Legalization then spreads them and keeps every other
# cell out.
set port_group [odb::dbGroup_create $port_region port_flops]
foreach name $port_cells {
  $port_group addInst [$block findInst $name]
}
set dbu [$block getDbUnitsPerMicron]
set port_moved 0.0
foreach name $port_cells {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pins [port_pin_x $inst 0]
  set target_x [$box xMin]
  if { [llength $pins] > 0 } {
    set target_x [expr { [tcl::mathop::+ {*}$pins] / double([llength $pins]) - [$box getDX] / 2 }]
  }
  set best ""
  foreach boundary [$port_region getBoundaries] {
    set x [expr { round(max([$boundary xMin], min($target_x, [$boundary xMax] - [$box getDX]))) }]
    set y [expr { max([$boundary yMin], min([$box yMin], [$boundary yMax] - [$box getDY])) }]
    set distance [expr { abs($x - $target_x) + abs($y - [$box yMin]) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $x $y]
    }
  }
  lassign $best distance x y
  set port_moved [expr { $port_moved + (abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu) }]
  $inst setLocation $x $y
}
puts [format "Port fence: %d cells with %d port buffers moved into port_flops, %.1f um on average" \
  [llength $port_cells] [llength [lsort -unique $port_buffers]] [expr { $port_moved / [llength $port_cells] }]]

estimate_parasitics -placement
report_clock_slacks "global placement before repair, SS"

# Repair slew, capacitance and fanout, then setup. The fanout limit gives
# tracker_reset a tree: as a chain of six buffers along the tracker rows it
# reached the last row gate 800 ps after the clock (run route_1). scan_mode
# leaves case analysis for this step only, or its wires are not repaired.
set_max_fanout $repair_max_fanout [current_design]
unset_case_analysis [get_ports scan_mode]
repair_design -verbose
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
repair_timing -setup -verbose

estimate_parasitics -placement
report_clock_slacks "global placement, SS"

# Tie the new cells to the supplies
global_connect

write_db $build_dir/5_gplace.odb
