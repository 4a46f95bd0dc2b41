# Floorplan

source flow/settings.tcl
source flow/load_kit.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_scan.odb
read_kit_liberty SS

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  global dbu
  return [expr { round($value * $dbu) }]
}

proc snap_down { value pitch } {
  return [expr { floor($value / $pitch + 1e-9) * $pitch }]
}

# The outline is fixed at RTL freeze (settings: frozen_core), so that no
# later RTL or netlist change moves it; the cell and macro areas are
# reported against it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
lassign $frozen_core core_width core_height
if { abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
     abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 } {
  error "frozen core $core_width x $core_height is off the site grid"
}
set die_width [expr { $core_width + 2 * $core_margin }]
set die_height [expr { $core_height + 2 * $core_margin }]
puts [format "Cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (fixed)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "Netlist utilization of the fixed core %.1f%%" \
  [expr { 100 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr { $core_margin + $core_width }] [expr { $core_margin + $core_height }]]
source $platform_dir/openRoad/make_tracks.tcl
suppress_message PPL 70
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set core_left $core_margin
set core_right [expr { $core_margin + $core_width }]
set core_bottom $core_margin
set core_top [expr { $core_margin + $core_height }]

proc region_x { name } {
  global region_bounds core_left core_width
  lassign [dict get $region_bounds $name] low high
  return [list [expr { $core_left + $low * $core_width }] [expr { $core_left + $high * $core_width }]]
}

# Find the macros by master and hierarchy
proc find_macros { master_name pattern } {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> index] } {
      lappend found [list $index $inst]
    }
  }
  return [lsort -index 0 $found]
}

# Macro pins sit on the M4 track pitch, so the origin snaps down to it
proc place { inst x y orientation } {
  set y [snap_down $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "  %-28s %-4s at %8.3f %7.3f" [$inst getName] $orientation $x $y]
}

proc master_size { master_name } {
  global db dbu
  set master [$db findMaster $master_name]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

lassign [master_size fakeram_256x128] data_width data_height
if { $core_height - $data_height < $south_strip / 2 } {
  error "core height $core_height leaves no south strip under the data macros"
}

# Place each bank's data macros as two pairs facing a channel, and bank 1 as bank 0 mirrored
proc place_bank { bank mirror } {
  global data_width data_height channel_width core_left core_right core_top
  set macros [find_macros fakeram_256x128 "u_bank${bank}\[./\]u_data(\\d)\[./\]u_macro$"]
  if { [llength $macros] != 4 } {
    error "bank $bank has [llength $macros] data macros"
  }
  lassign [region_x bank0] low high
  set bank_width [expr { 4 * $data_width + 2 * $channel_width }]
  if { $bank_width > $high - $low } {
    error "bank $bank is [format %.2f $bank_width] um wide, its region [format %.2f [expr { $high - $low }]] um"
  }
  set x [expr { ($low + $high - $bank_width) / 2 }]
  set y [expr { $core_top - $data_height }]
  set offsets [list 0 [expr { $data_width + $channel_width }] \
    [expr { 2 * $data_width + $channel_width }] [expr { 3 * $data_width + 2 * $channel_width }]]
  set orientations {MY R0 MY R0}
  foreach entry $macros offset $offsets orientation $orientations {
    set inst [lindex $entry 1]
    set macro_x [expr { $x + $offset }]
    if { $mirror } {
      set macro_x [expr { $core_left + $core_right - $macro_x - $data_width }]
      set orientation [expr { $orientation eq "R0" ? "MY" : "R0" }]
    }
    place $inst $macro_x $y $orientation
  }
}

puts "Placing macros"
place_bank 0 0
place_bank 1 1

# The meta and tracker macros stand in one row along the north edge of the
# middle, tracker tables back to back at the centre with their pins outwards,
# and each meta macro one channel further out with its pins towards its bank.
# Stacked in one column, they left east-west wires only the south strip and
# M6, and global routing overflowed there (run cts_1).
lassign [master_size fakeram7_256x32] narrow_width
set centre [expr { $core_left + $core_width / 2 }]
set metas [find_macros fakeram7_256x32 "u_bank(\\d)\[./\]u_meta\[./\]u_macro$"]
set tables [find_macros fakeregfile_128x64 "u_tracker\[./\]u_table(\\d)\[./\]u_macro$"]
if { [llength $metas] != 2 || [llength $tables] != 2 } {
  error "found [llength $metas] meta and [llength $tables] tracker macros"
}
proc top_y { inst } {
  global core_top dbu
  return [expr { $core_top - [[$inst getMaster] getHeight] / double($dbu) }]
}
lassign $tables table0 table1
lassign $metas meta0 meta1
set table0 [lindex $table0 1]
set table1 [lindex $table1 1]
set meta0 [lindex $meta0 1]
set meta1 [lindex $meta1 1]
place $table0 [expr { $centre - $narrow_width }] [top_y $table0] R0
place $table1 $centre [top_y $table1] MY
place $meta0 [expr { $centre - 2 * $narrow_width - $channel_width }] [top_y $meta0] R0
place $meta1 [expr { $centre + $narrow_width + $channel_width }] [top_y $meta1] MY

# Keep cells out of each macro's halo
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr { [$box xMin] - [um $macro_halo] }] [expr { [$box yMin] - [um $macro_halo] }] \
      [expr { [$box xMax] + [um $macro_halo] }] [expr { [$box yMax] + [um $macro_halo] }]
  }
}

# Place the pins by port group
proc ports_matching { pattern } {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if { [regexp $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_row { names centre_x edge pitch } {
  global pin_layer_north_south die_height core_left core_right
  set track_pitch 0.048
  set track_offset 0.012
  set y [expr { $edge eq "north" ? $die_height : 0.0 }]
  set x [expr { $centre_x - ([llength $names] - 1) * $pitch / 2.0 }]
  if { $x < $core_left || $x + ([llength $names] - 1) * $pitch > $core_right } {
    error "pins [lindex $names 0] to [lindex $names end] run past the core"
  }
  foreach name $names {
    set track_x [expr { $track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch }]
    place_pin -pin_name $name -layer $pin_layer_north_south -location [list $track_x $y] \
      -pin_size {0.024 0.240} -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }
}

puts "Placing pins"
foreach lane {0 1 2 3} fraction $lane_centres {
  set names [concat \
    [ports_matching "^rx_data${lane}\\\[(\[0-9\]|\[12\]\[0-9\]|3\[01\])\\\]$"] \
    rx_valid$lane rx_start$lane rx_skp$lane rx_clk$lane rx_rst_n$lane \
    [ports_matching "^rx_data${lane}\\\[(3\[2-9\]|\[4-5\]\[0-9\]|6\[0-3\])\\\]$"]]
  place_row $names [expr { $core_left + $fraction * $core_width }] south $pin_pitch_lane
}
place_row {core_rst_n core_clk scan_clk} $centre south $pin_pitch_clock

set transmit [concat [ports_matching {^tx_data\[}] tx_valid tx_ready tx_replay_req [ports_matching {^tx_replay_seq\[}]]
place_row $transmit $centre north $pin_pitch_transmit
set transmit_half [expr { [llength $transmit] * $pin_pitch_transmit / 2.0 }]
set scan_inputs [concat scan_mode scan_en [ports_matching {^scan_in\[}]]
set scan_outputs [ports_matching {^scan_out\[}]
place_row $scan_inputs [expr { $centre - $transmit_half - [llength $scan_inputs] * $pin_pitch_scan / 2.0 - 1.0 }] north $pin_pitch_scan
place_row $scan_outputs [expr { $centre + $transmit_half + [llength $scan_outputs] * $pin_pitch_scan / 2.0 + 1.0 }] north $pin_pitch_scan

set ahb [concat hclk hresetn hsel [ports_matching {^htrans\[}] hwrite [ports_matching {^hsize\[}] hready \
  [ports_matching {^haddr\[}] [ports_matching {^hwdata\[}] hreadyout hresp [ports_matching {^hrdata\[}]]
lassign [region_x ahb] ahb_low ahb_high
set ahb_span [expr { ([llength $ahb] - 1) * $pin_pitch_ahb }]
if { $core_left + 0.5 + $ahb_span > $ahb_high } {
  error "AHB pins run past their region"
}
place_row $ahb [expr { $core_left + 0.5 + $ahb_span / 2.0 }] north $pin_pitch_ahb

# Check that every port is placed
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] ne "NONE" && [$bpin getPlacementStatus] ne "UNPLACED" } {
      set placed 1
    }
  }
  if { !$placed } {
    error "port [$bterm getName] has no place"
  }
}

# Port registers. Each transmit and AHB output is traced back through
# buffers and inverters to its register, which joins the fence with the
# inverters on the way. The buffers are left out, because global placement
# removes them. tx_valid and tx_replay_req leave through a NOR2 with the
# unit's reset, so at a gate the register fewest cells away is taken, and
# the reset register behind its buffer tree stays with its other loads.
proc is_register { inst } {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc chain_back { net } {
  set cells {}
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] } {
      return [list $driver $cells]
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $cells]
}

proc port_registers { port_name } {
  global block
  lassign [chain_back [[$block findBTerm $port_name] getNet]] source cells
  if { $source ne "" && [is_register $source] } {
    set inverters {}
    foreach cell $cells {
      if { [string match INV* [[$cell getMaster] getName]] } {
        lappend inverters $cell
      }
    }
    return [concat $source $inverters]
  }
  if { $source eq "" } {
    error "output $port_name has no driver"
  }
  set found {}
  set fewest 1000
  foreach iterm [$source getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    lassign [chain_back [$iterm getNet]] register passed
    if { $register eq "" || ![is_register $register] } {
      continue
    }
    if { [llength $passed] < $fewest } {
      set found {}
      set fewest [llength $passed]
    }
    if { [llength $passed] == $fewest } {
      lappend found $register
    }
  }
  if { [llength $found] == 0 } {
    error "output $port_name has no register within one gate"
  }
  return $found
}

# Cut a span of the north edge at the keep-outs of the macros that reach the
# core top, and snap each column inwards to the site grid
proc free_columns { low high } {
  global block dbu macro_halo core_left core_top site_width
  set columns [list [list $low $high]]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { ![[$inst getMaster] isBlock] || [$box yMax] / double($dbu) + $macro_halo < $core_top } {
      continue
    }
    set keep_low [expr { [$box xMin] / double($dbu) - $macro_halo }]
    set keep_high [expr { [$box xMax] / double($dbu) + $macro_halo }]
    set cut {}
    foreach column $columns {
      lassign $column left right
      if { $keep_high <= $left || $keep_low >= $right } {
        lappend cut $column
        continue
      }
      if { $keep_low > $left } {
        lappend cut [list $left $keep_low]
      }
      if { $keep_high < $right } {
        lappend cut [list $keep_high $right]
      }
    }
    set columns $cut
  }
  set snapped {}
  foreach column [lsort -real -index 0 $columns] {
    lassign $column left right
    set left [expr { $core_left + ceil(($left - $core_left) / $site_width - 1e-6) * $site_width }]
    set right [expr { $core_left + floor(($right - $core_left) / $site_width + 1e-6) * $site_width }]
    lappend snapped [list $left $right]
  }
  return $snapped
}

# Size a strip from the area of its cells and of the buffer that placement
# puts on each output, at the strip fill, across the free columns under its
# output pins, and return its cells and boxes
proc port_strip { label port_names } {
  global block db dbu row_height core_top port_strip_fill port_buffer_cell
  set cells [dict create]
  set registers 0
  set outputs 0
  set low 1e9
  set high -1e9
  foreach name $port_names {
    set bterm [$block findBTerm $name]
    if { [$bterm getIoType] ne "OUTPUT" } {
      continue
    }
    incr outputs
    foreach inst [port_registers $name] {
      if { ![dict exists $cells $inst] && [is_register $inst] } {
        incr registers
      }
      dict set cells $inst 1
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set low [expr { min($low, [$pin xMin] / double($dbu)) }]
    set high [expr { max($high, [$pin xMax] / double($dbu)) }]
  }

  set area 0.0
  set widest 0.0
  foreach inst [dict keys $cells] {
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    set widest [expr { max($widest, [$master getWidth] / double($dbu)) }]
  }
  set buffer [$db findMaster $port_buffer_cell]
  set area [expr { $area + $outputs * [$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu) }]
  set columns {}
  set width 0.0
  foreach column [free_columns $low $high] {
    lassign $column left right
    if { $right - $left >= $widest } {
      lappend columns $column
      set width [expr { $width + $right - $left }]
    }
  }
  if { $width == 0.0 } {
    error "no free column under the $label pins"
  }
  set rows [expr { int(ceil($area / $port_strip_fill / $width / $row_height)) }]
  set bottom [expr { $core_top - $rows * $row_height }]
  set boxes {}
  foreach column $columns {
    lappend boxes [list [lindex $column 0] $bottom [lindex $column 1] $core_top]
  }
  puts [format "  %-8s %3d registers, %3d cells and %3d port buffers of %.1f um2, %d columns %.2f um wide from x %.2f to %.2f, %d rows (%.2f um)" \
    $label $registers [dict size $cells] $outputs $area [llength $columns] $width $low $high $rows [expr { $rows * $row_height }]]
  return [list [dict keys $cells] $boxes]
}

# Fence the port registers under their pins. Synthesis merges equal
# transmit registers, so 268 transmit outputs come from 202 registers
# (73.6 um2), with 200 inverters (8.8 um2) on the way and a port buffer each
# (19.5 um2). At half fill that needs 204 um2, and the four columns that
# the meta and tracker macros leave under the pins are 31.7 um wide, so the
# strip is 24 rows (6.48 um) deep. The 34 AHB registers, 33 inverters and
# 34 port buffers (16.3 um2) take 20 rows under their 6.3 um of pins.
puts "Fencing the port registers"
set region [odb::dbRegion_create $block port_flops]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region port_flops]
foreach label {transmit ahb} port_names [list $transmit $ahb] {
  lassign [port_strip $label $port_names] cells boxes
  foreach inst $cells {
    $group addInst $inst
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  }
}

# Cut the rows around the macros and put taps at every row end
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Give each tie load its own tie cell
repair_tie_fanout -separation 0 $tie_low_cell/L
repair_tie_fanout -separation 0 $tie_high_cell/H

# Report utilization with taps and ties
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set std_area [expr { $std_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
set utilization [expr { ($std_area + $macro_area) / ($core_width * $core_height) }]
puts [format "Utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr { 100 * $utilization }] $std_area $macro_area [expr { $core_width * $core_height }]]

write_db $build_dir/3_floorplan.odb
