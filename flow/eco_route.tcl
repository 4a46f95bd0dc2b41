# ECO with new cells and wires on the routed database: launch registers of
# the remaining setup misses moved to an earlier leaf, a delay cell ahead of
# each endpoint that still misses hold at FF, a buffer beside the driver of
# each net with a slow edge, then an incremental global route and a detailed
# route of the touched nets.
#
# The flavour ECO before this stage (flow/eco.tcl) cannot mend a hold miss
# on a scan link, where a flop's output drives the next flop's scan input
# with no cell between: run route_8 left 25 such endpoints at -5.6 ps in the
# functional mode at FF after it. This stage adds cells, so it places and
# routes:
# - the endpoints come from the extraction of the routed wires, at FF for
#   hold and at SS for setup, in the mode of SDC_FILE, and from the list
#   that the same search wrote in the shift mode (ECO_SHIFT_PINS);
# - an endpoint gets the smallest delay cell that covers its miss and for
#   which setup at SS has room;
# - every cell that was there is held in place while the new buffers are
#   legalized, so that only new cells move;
# - the touched nets lose their wires and are routed again inside an
#   incremental global route, then by the detailed router.
# The detailed router can stop with DRT-1231 (a pin without an access point)
# on a net that the ECO did not touch. The make rule then runs this stage
# again with that pin's net in ECO_EXTRA_PINS, whose wire is destroyed and
# routed too.
#
# ECO_FIND_ONLY=FILE: only search for the endpoints and write them, with
# their slack, to FILE. ECO_SKEW_FIND=FILE: only decide the launch register
# moves and write them to FILE. ECO_SKEW_MOVES=FILE: apply those moves first.

source flow/settings_route.tcl
source flow/load_kit.tcl

# Endpoints under this hold slack at FF get a delay cell
set eco_hold_target_ps 3.0
set eco_hold_cell HB1xp67_ASAP7_75t_R

set build_dir $::env(BUILD_DIR)
read_db $build_dir/10_eco.odb
read_kit_liberty_corners $repair_corners
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The flavour ECO moved no cell and changed no wire, so the extraction of
# the detailed route still holds
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/9_droute.spef
}

# Endpoint pins with hold slack under the target at FF (the kit's times are in ps)
# Endpoint pins with hold slack under the target at FF, each with its slack
proc hold_endpoints { target_ps } {
  set pins [dict create]
  foreach path [find_timing_paths -path_delay min -corner FF -slack_max $target_ps \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { ![dict exists $pins $name] || $slack < [dict get $pins $name] } {
      dict set pins $name $slack
    }
  }
  return $pins
}

# Launch clock ECO. A register that launches a failing setup path at SS,
# after the flavour ECO, moves to the ungated leaf of its own tree near it
# whose clock arrives earliest, as far as the setup slack at its own inputs
# allows, and a scan flop goes one flavour faster. The tree keeps its
# levels, since the register hangs on a leaf buffer as before. In run
# route_17 every setup miss left by the flavour ECO (23 endpoints, -36.2 ps)
# was launched by one register whose leaf had the latest clock of its
# neighbourhood (351 ps against 316 to 322 ps for the leaves within 20 um),
# while its own inputs had 275 ps of setup to spare. The moves are decided
# once in the functional mode (ECO_SKEW_FIND=FILE) and applied from that
# file (ECO_SKEW_MOVES) in every later session, the shift-mode search too,
# so that the hold search sees the clocks as they will be.
set eco_skew_radius_um 30.0
set eco_skew_keep_ps 30.0
set eco_skew_margin_ps 10.0
set eco_skew_gain_min_ps 5.0
set eco_skew_rounds 3
set flavour_order {R L SL}

proc db_inst_of { cell } {
  return [sta::sta_to_db_inst $cell]
}
proc inst_centre_um { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
proc net_driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
# Worst setup slack at SS over a register's data and scan inputs
proc input_setup_slack { cell } {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] eq "CLK" } {
      continue
    }
    set path [find_timing_paths -to $pin -path_delay max -corner SS -group_path_count 1]
    if { $path ne "" && [get_property $path slack] < $worst } {
      set worst [get_property $path slack]
    }
  }
  return $worst
}
# Clock arrival at a leaf buffer's output, SS, rising edge
proc leaf_arrival { driver } {
  return [get_property [get_pins "[$driver getName]/Y"] arrival_max_rise]
}
proc decide_skew_moves { } {
  global eco_skew_radius_um eco_skew_keep_ps eco_skew_margin_ps eco_skew_gain_min_ps eco_skew_rounds flavour_order
  set block [ord::get_db_block]
  set moves {}
  set done [dict create]
  for { set round 1 } { $round <= $eco_skew_rounds } { incr round } {
    # Worst failing slack of each launching register, read before any edit
    set worst [dict create]
    foreach path [find_timing_paths -path_delay max -corner SS -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set cell [get_cells -quiet -of_objects $start]
      if { $cell eq "" || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]] } {
        continue
      }
      set name [get_full_name $cell]
      set slack [get_property $path slack]
      if { ![dict exists $worst $name] || $slack < [dict get $worst $name] } {
        dict set worst $name $slack
      }
    }
    set changed 0
    dict for {name slack} $worst {
      if { [dict exists $done $name] } {
        continue
      }
      dict set done $name 1
      set inst [db_inst_of [get_cells $name]]
      set need [expr { -$slack + $eco_skew_margin_ps }]
      set room [expr { [input_setup_slack [get_cells $name]] - $eco_skew_keep_ps }]
      set master_name [[$inst getMaster] getName]
      set new_master $master_name
      # One flavour faster
      if { [regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour] } {
        set index [expr { [lsearch $flavour_order $flavour] + 1 }]
        if { $index < [llength $flavour_order] } {
          regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_[lindex $flavour_order $index]" faster
          if { [[ord::get_db] findMaster $faster] ne "NULL" } {
            set new_master $faster
          }
        }
      }
      # The earliest leaf of the same tree within reach that the inputs allow
      set clock_iterm [$inst findITerm CLK]
      set old_net [$clock_iterm getNet]
      set old_driver [net_driver_inst $old_net]
      set new_net $old_net
      set gain 0.0
      if { $old_driver ne "NULL" && [regexp {^(.*)_leaf_[0-9]+$} [$old_driver getName] -> prefix] } {
        set old_arrival [leaf_arrival $old_driver]
        lassign [inst_centre_um $inst] x y
        set best ""
        set best_gain 0.0
        foreach driver [$block getInsts] {
          set driver_name [$driver getName]
          if { [string first "${prefix}_leaf_" $driver_name] != 0 ||
               ![string is digit -strict [string range $driver_name [string length "${prefix}_leaf_"] end]] } {
            continue
          }
          lassign [inst_centre_um $driver] dx dy
          if { abs($dx - $x) + abs($dy - $y) > $eco_skew_radius_um } {
            continue
          }
          set candidate_gain [expr { $old_arrival - [leaf_arrival $driver] }]
          if { $candidate_gain < $eco_skew_gain_min_ps || $candidate_gain > $room } {
            continue
          }
          # The smallest gain that covers the need, else the largest
          if { $best eq "" || ($best_gain < $need && $candidate_gain > $best_gain) ||
               ($candidate_gain >= $need && $candidate_gain < $best_gain) } {
            set best $driver
            set best_gain $candidate_gain
          }
        }
        if { $best ne "" } {
          set new_net [[$best findITerm Y] getNet]
          set gain $best_gain
        }
      }
      if { $new_master eq $master_name && $new_net eq $old_net } {
        puts [format "ECO route: launch %s at %.1f ps, nothing to move (room %.1f ps)" $name $slack $room]
        continue
      }
      lappend moves [list $name [$new_net getName] $new_master]
      puts [format "ECO route: launch %s at %.1f ps: %s to %s (%.1f ps earlier, room %.1f ps), %s to %s" \
        $name $slack [$old_net getName] [$new_net getName] $gain $room $master_name $new_master]
      apply_skew_move $name [$new_net getName] $new_master
      incr changed
    }
    if { $changed == 0 } {
      break
    }
  }
  return $moves
}
proc apply_skew_move { name net_name master_name } {
  global touched_clock_nets
  set block [ord::get_db_block]
  set inst [db_inst_of [get_cells $name]]
  if { [[$inst getMaster] getName] ne $master_name } {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master_name] 0]
  }
  set iterm [$inst findITerm CLK]
  set old_net [$iterm getNet]
  set new_net [$block findNet $net_name]
  if { $new_net eq "NULL" } {
    error "ECO route: no net $net_name for $name"
  }
  if { [$old_net getName] ne $net_name } {
    $iterm disconnect
    $iterm connect $new_net
    lappend touched_clock_nets [$old_net getName] $net_name
  }
}

set touched_clock_nets {}
if { [info exists ::env(ECO_SKEW_FIND)] } {
  set moves [decide_skew_moves]
  set handle [open $::env(ECO_SKEW_FIND) w]
  foreach move $moves {
    puts $handle $move
  }
  close $handle
  puts "ECO route: [llength $moves] launch registers moved"
  foreach { delay corner } { max SS min FF } {
    set paths [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set worst 0.0
    foreach path $paths {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
    puts [format "ECO route: after the moves, %s at %s: %d endpoints fail, worst %.1f ps (the moved clock nets on estimates)" \
      [expr { $delay eq "max" ? "setup" : "hold" }] $corner [llength $paths] $worst]
    foreach path [lrange $paths 0 19] {
      puts [format "ECO route:   %.1f ps %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  exit
}
if { [info exists ::env(ECO_SKEW_MOVES)] && [file exists $::env(ECO_SKEW_MOVES)] } {
  set handle [open $::env(ECO_SKEW_MOVES)]
  set count 0
  foreach line [split [string trim [read $handle]] "\n"] {
    if { $line ne "" } {
      apply_skew_move {*}$line
      incr count
    }
  }
  close $handle
  puts "ECO route: $count launch register moves applied"
}

set found [hold_endpoints $eco_hold_target_ps]
puts "ECO route: [dict size $found] endpoints under $eco_hold_target_ps ps of hold at FF in [file tail $::env(SDC_FILE)]"
if { [info exists ::env(ECO_FIND_ONLY)] } {
  set handle [open $::env(ECO_FIND_ONLY) w]
  dict for {pin slack} $found {
    puts $handle [list $pin $slack]
  }
  close $handle
  exit
}

# Each candidate with its worst hold slack over both modes
set candidates $found
if { [info exists ::env(ECO_SHIFT_PINS)] && [file exists $::env(ECO_SHIFT_PINS)] } {
  set handle [open $::env(ECO_SHIFT_PINS)]
  foreach line [split [string trim [read $handle]] "\n"] {
    if { $line eq "" } {
      continue
    }
    lassign $line pin slack
    if { ![dict exists $candidates $pin] || $slack < [dict get $candidates $pin] } {
      dict set candidates $pin $slack
    }
  }
  close $handle
}

# The delay cell for each miss: the smallest whose delay at FF (its least,
# from the kit's FF tables: 11.6, 18.2, 25.6 and 33.8 ps) covers the miss
# and the target, where setup at SS has room for it (about 2.5 times the FF
# delay, and the guard)
set hold_cell_steps {
  {HB1xp67_ASAP7_75t_R 11.6 60.0}
  {HB2xp67_ASAP7_75t_R 18.2 90.0}
  {HB3xp67_ASAP7_75t_R 25.6 120.0}
  {HB4xp67_ASAP7_75t_R 33.8 150.0}
}
proc hold_cell_for { slack setup_slack } {
  global hold_cell_steps eco_hold_target_ps
  set need [expr { $eco_hold_target_ps - $slack }]
  set choice ""
  foreach step $hold_cell_steps {
    lassign $step cell delay guard
    if { $setup_slack < $guard } {
      break
    }
    set choice $cell
    if { $delay >= $need } {
      break
    }
  }
  return $choice
}

# A buffer goes only where setup at SS has room for it, and only on a
# register or memory input (never a port, a clock gate's enable or a clock)
set chosen {}
set chosen_cells [dict create]
dict for {pin_name hold_slack} $candidates {
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    puts "ECO route: $pin_name is not a cell pin, left out"
    continue
  }
  set setup_path [find_timing_paths -to $pin -path_delay max -corner SS -group_path_count 1]
  set setup_slack [expr { $setup_path eq "" ? 1e9 : [get_property $setup_path slack] }]
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  set master_name [get_property [get_cells -of_objects $pin] ref_name]
  if { ![regexp {^(SDF|DFF|fake)} $master_name] } {
    puts "ECO route: $pin_name on $master_name is not a register input, left out"
    continue
  }
  set cell [hold_cell_for $hold_slack $setup_slack]
  if { $cell eq "" } {
    puts [format "ECO route: %s has %.1f ps of setup at SS, left out" $pin_name $setup_slack]
    continue
  }
  lappend chosen $pin_name
  dict set chosen_cells $pin_name $cell
  if { $cell ne $eco_hold_cell } {
    puts [format "ECO route: %s at %.1f ps of hold gets a %s" $pin_name $hold_slack $cell]
  }
}
puts "ECO route: [llength $chosen] endpoints get a delay cell"

# Nets whose wire their driver cannot carry get a buffer beside the driver:
# each net with a pin over its slew limit, and each net on a failing setup
# path at SS whose load sees a slow edge. The flavour ECO cannot mend them.
# In run route_12 a NAND2x2 on 24.6 fF of wire gave 211 ps at the next
# input, whose cell then took 134.9 ps, and an OR4x1 on 120 um of wire left
# 340 ps against the 320 ps limit.
set eco_drive_cell BUFx12f_ASAP7_75t_SL
set eco_drive_slew_ps 80.0
proc slew_violation_pins { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
set drive_nets [dict create]
foreach pin_name [slew_violation_pins] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if { $net ne "" } {
    dict set drive_nets [get_full_name $net] "slew limit at $pin_name"
  }
}
foreach path [find_timing_paths -path_delay max -corner SS -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "input" && [get_property $pin slew_max] > $eco_drive_slew_ps } {
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" } {
        dict set drive_nets [get_full_name $net] [format "%.1f ps at %s on a setup path of %.1f ps" \
          [get_property $pin slew_max] [get_full_name $pin] [get_property $path slack]]
      }
    }
  }
}
set drive_sites {}
dict for {net_name reason} $drive_nets {
  set driver ""
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if { [get_property $pin direction] eq "output" } {
      set driver $pin
    }
  }
  if { $driver eq "" } {
    puts "ECO route: $net_name has no cell driver, left out"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  puts "ECO route: $net_name gets a $eco_drive_cell beside [get_full_name $driver] ($reason)"
  lappend drive_sites [list $net_name [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
puts "ECO route: [llength $drive_sites] nets get a $eco_drive_cell beside their driver"

if { [llength $chosen] == 0 && [llength $drive_sites] == 0 && [llength $touched_clock_nets] == 0 } {
  puts "ECO route: nothing to insert, 10_eco.odb goes on unchanged"
  file copy -force $build_dir/10_eco.odb $build_dir/10_eco_route.odb
  exit
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $droute_thread_count
global_route -start_incremental -allow_congestion

set touched $touched_clock_nets
set drive_index 0
foreach site $drive_sites {
  lassign $site net_name x y
  insert_buffer -net $net_name -buffer_cell $eco_drive_cell -location [list $x $y] \
    -buffer_name eco_drive_$drive_index -net_name eco_drive_net_$drive_index
  lappend touched $net_name eco_drive_net_$drive_index
  incr drive_index
}
set index 0
foreach pin_name $chosen {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  lappend touched [get_full_name $net]
  insert_buffer -buffer_cell [dict get $chosen_cells $pin_name] -load_pins $pin \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  lappend touched eco_hold_net_$index
  incr index
}

# Legalize the new buffers with every old cell held in place
set held {}
foreach inst [$block getInsts] {
  if { ![regexp {^eco_(hold|drive)_} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets that the router could not reach in an earlier attempt
if { [info exists ::env(ECO_EXTRA_PINS)] && [file exists $::env(ECO_EXTRA_PINS)] } {
  set handle [open $::env(ECO_EXTRA_PINS)]
  foreach pin_name [split [string trim [read $handle]] "\n"] {
    if { $pin_name eq "" } {
      continue
    }
    set split_at [string last "/" $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $split_at - 1 }]]]
    if { $inst eq "NULL" } {
      error "ECO route: no instance for $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr { $split_at + 1 }] end]] getNet]
    lappend touched [$net getName]
    puts "ECO route: the net [$net getName] of $pin_name is routed again"
  }
  close $handle
}

set destroyed 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO route: $index hold buffers and $drive_index drive buffers, [llength [lsort -unique $touched]] nets touched, $destroyed wires destroyed"
global_route -end_incremental -allow_congestion

detailed_route -output_drc $build_dir/logs/10_eco_route_drc.rpt -verbose 1
check_antennas
write_db $build_dir/10_eco_route.odb
puts "ECO route: written"
