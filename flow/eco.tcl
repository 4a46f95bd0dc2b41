# Timing ECO on the routed database, by cell flavour only
#
# The flavours of a cell share one footprint and pin shapes, so a swap moves
# no cell and changes no wire: the routed database needs no new route and
# the extraction stays valid. Two earlier forms of this stage changed wires:
# in run route_3 repair_design buffered 19 nets on the placement estimate and
# setup went from -30.3 to -80.6 ps, and the detailed route of the touched
# nets on the routed block saw 1,397,774 violations at 30% of its first
# pass and held 43 GB when it was stopped (the same database, with the ECO
# of 386ad7d). So this stage swaps flavours and nothing else:
# - setup: a cell on a failing setup path, with hold slack to give, to the
#   next faster flavour;
# - hold: a cell on a failing hold path, with setup slack to give, to the
#   next slower flavour;
# - slew: the driver of a pin over its limit to the next faster flavour.
# Anything that this cannot mend is left for sign-off to report.

source flow/settings_route.tcl
source flow/load_kit.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/9_droute.odb
read_kit_liberty_corners $repair_corners
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# Time both corners on the extraction of the routed wires. It is made in a
# session of its own (flow/eco_extract.tcl): extract_parasitics drops the
# wires' patches from the database in memory, and a database written after
# it broke the kit's minimum-area and via-enclosure rules 26,846 and 27,766
# times at sign-off (run route_4, first ECO).
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/9_droute.spef
}
report_clock_slacks "routed, before the ECO, SS"
report_clock_hold_slacks "routed, before the ECO, FF" FF

# Worst setup and hold slack in ps over both corners, the failing endpoints
# and their total, and pins over their slew limit. The figures come from
# the timing paths themselves: after replace_cell, sta::worst_slack_cmd
# read -527.8 ps while no path was worse than -30.3 ps.
proc slack_summary { delay } {
  set paths [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]
  set worst 0.0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr { $total + $slack }]
    if { $slack < $worst } {
      set worst $slack
    }
  }
  return [list $worst [llength $paths] $total]
}
# Pins over their slew limit, from the checker's own report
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

proc figure_list { } {
  lassign [slack_summary max] setup setup_count setup_total
  lassign [slack_summary min] hold hold_count hold_total
  return [list $setup $hold [llength [slew_violation_pins]] $setup_total $hold_total]
}
proc timing_figures { } {
  lassign [slack_summary max] setup setup_count setup_total
  lassign [slack_summary min] hold hold_count hold_total
  return [format "setup WNS %.1f ps on %d endpoints TNS %.3f ns, hold WNS %.1f ps on %d endpoints TNS %.3f ns, slew violations %d" \
    $setup $setup_count [expr { $setup_total / 1000.0 }] $hold $hold_count [expr { $hold_total / 1000.0 }] \
    [llength [slew_violation_pins]]]
}
lassign [figure_list] setup_before hold_before slew_before setup_total_before hold_total_before
puts "ECO before: [timing_figures]"

# A routed database with nothing to repair goes on unchanged
if { $setup_before >= 0 && $hold_before >= 0 && $slew_before == 0 } {
  puts "ECO nothing to repair: 9_droute.odb goes on unchanged"
  file copy -force $build_dir/9_droute.odb $build_dir/10_eco.odb
  exit
}

# Each cell's master, width and place, to show afterwards that no cell moved
# or changed its footprint
proc cell_states { } {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set states [$inst getName] [list [$master getName] [$master getWidth] [$inst getLocation]]
  }
  return $states
}
set states_before [cell_states]

# Flavours from slow to fast
set flavour_order {R L SL}
proc flavour_of { master_name } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour] } {
    return $flavour
  }
  return ""
}

# A cell that this stage may swap: combinational logic or a data buffer,
# never a register, clock gate, latch, memory or a cell of a clock network
proc swappable { inst } {
  set master_name [[$inst getMaster] getName]
  if { [flavour_of $master_name] eq "" } {
    return 0
  }
  if { [regexp {^(DFF|SDF|DLL|DHL|ICG|TAP|DECAP|FILL|TIE)} $master_name] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin ne "" && [sta::is_clock $pin] } {
        return 0
      }
    }
  }
  return 1
}

# Swap a cell one step slower (-1) or faster (+1); returns 1 when it did
proc swap_flavour { inst step } {
  global flavour_order db dont_use_cells
  set master_name [[$inst getMaster] getName]
  set flavour [flavour_of $master_name]
  set index [expr { [lsearch $flavour_order $flavour] + $step }]
  if { $index < 0 || $index >= [llength $flavour_order] } {
    return 0
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_[lindex $flavour_order $index]" new_name
  foreach pattern $dont_use_cells {
    if { [string match $pattern $new_name] } {
      return 0
    }
  }
  set new_master [$db findMaster $new_name]
  if { $new_master eq "NULL" } {
    return 0
  }
  # Each corner has its own copy of the cell: any one names it
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$new_name] 0]
  return 1
}

# The output pins of each path, read before any other query: a slack query
# or a swap frees the timing paths in hand (signal 11 in PathExpanded)
proc path_output_pins { paths } {
  set result {}
  foreach path $paths {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] eq "output" } {
        lappend pins [get_full_name $pin]
      }
    }
    lappend result $pins
  }
  return $result
}

# Setup: on each failing path at SS, every cell with hold slack to spare
# goes one flavour faster, a round at a time. The resizer's own flavour swap
# (repair_timing -sequence vt_swap) crashed here with signal 11 in the
# global router's dirty-net callback, in a session without global routes;
# the same swap by replace_cell does not.
set setup_hold_keep_ps 10
set setup_swaps 0
for { set round 1 } { $round <= 8 } { incr round } {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 \
    -endpoint_path_count 1 -corner SS]
  if { [llength $paths] == 0 } {
    break
  }
  set path_count [llength $paths]
  set chosen [dict create]
  foreach pins [path_output_pins $paths] {
    foreach pin_name $pins {
      set pin [get_pins $pin_name]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if { $inst ne "NULL" && [swappable $inst] && [get_property $pin slack_min] >= $setup_hold_keep_ps } {
        dict set chosen [$inst getName] $inst
      }
    }
  }
  set swapped_this_round 0
  dict for {name inst} $chosen {
    if { [swap_flavour $inst 1] } {
      incr setup_swaps
      incr swapped_this_round
    }
  }
  puts "ECO setup round $round: $path_count failing paths, $swapped_this_round cells faster"
  if { $swapped_this_round == 0 } {
    break
  }
}
puts "ECO after setup swaps: [timing_figures]"

# Hold: on each failing path at FF, the cell with the most setup slack to
# give goes one flavour slower, if that slack is at least the margin below
# (one step from LVT to RVT adds up to about 10 ps at SS on the cells here)
set hold_setup_keep_ps 25
set hold_swaps 0
for { set round 1 } { $round <= 6 } { incr round } {
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 \
    -endpoint_path_count 1 -corner FF]
  if { [llength $paths] == 0 } {
    break
  }
  set path_count [llength $paths]
  set chosen [dict create]
  foreach pins [path_output_pins $paths] {
    set best ""
    set best_slack 0
    foreach pin_name $pins {
      set pin [get_pins $pin_name]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if { $inst eq "NULL" || ![swappable $inst] } {
        continue
      }
      if { [flavour_of [[$inst getMaster] getName]] eq [lindex $flavour_order 0] } {
        continue
      }
      set setup_slack [get_property $pin slack_max]
      if { $setup_slack >= $hold_setup_keep_ps && $setup_slack > $best_slack } {
        set best $inst
        set best_slack $setup_slack
      }
    }
    if { $best ne "" } {
      dict set chosen [$best getName] $best
    }
  }
  set swapped_this_round 0
  dict for {name inst} $chosen {
    if { [swap_flavour $inst -1] } {
      incr hold_swaps
      incr swapped_this_round
    }
  }
  puts "ECO hold round $round: $path_count failing paths, $swapped_this_round cells slower"
  if { $swapped_this_round == 0 } {
    break
  }
}
puts "ECO after hold swaps: [timing_figures]"

# Slew: the driver of each pin over its limit one flavour faster
set slew_swaps 0
for { set round 1 } { $round <= 2 } { incr round } {
  set chosen [dict create]
  foreach pin_name [slew_violation_pins] {
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      puts "ECO slew report: no pin $pin_name"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if { $inst ne "NULL" && [swappable $inst] } {
        dict set chosen [$inst getName] $inst
      }
    }
  }
  set swapped_this_round 0
  dict for {name inst} $chosen {
    if { [swap_flavour $inst 1] } {
      incr slew_swaps
      incr swapped_this_round
    }
  }
  puts "ECO slew round $round: [dict size $chosen] drivers, $swapped_this_round cells faster"
  if { $swapped_this_round == 0 } {
    break
  }
}
puts "ECO after slew swaps: [timing_figures]"

# Show that no cell moved or changed its footprint, so that no wire changed
set states_after [cell_states]
set changed_footprints 0
set swapped 0
dict for {name state} $states_after {
  if { ![dict exists $states_before $name] } {
    incr changed_footprints
    continue
  }
  lassign [dict get $states_before $name] master width location
  lassign $state new_master new_width new_location
  if { $width != $new_width || $location ne $new_location } {
    incr changed_footprints
  } elseif { $master ne $new_master } {
    incr swapped
  }
}
if { [dict size $states_after] != [dict size $states_before] } {
  incr changed_footprints
}
puts "ECO cells: $swapped swapped ($setup_swaps setup, $hold_swaps hold and $slew_swaps slew swaps), $changed_footprints added, moved or of another footprint"

report_clock_slacks "after the ECO, SS"
report_clock_hold_slacks "after the ECO, FF" FF
puts "ECO after, extracted: [timing_figures]"
lassign [figure_list] setup_after hold_after slew_after setup_total_after hold_total_after

# The ECO's result goes on only when no class is worse than before it and
# no wire has to change; otherwise the routed database goes on unchanged,
# and the log says why
# A worst slack counts as worse only past the tolerance below, and the sum
# over the failing endpoints must not grow: in run route_6 the setup swaps
# took TNS from -0.809 to -0.704 ns with the worst path at -60.4 ps before
# and after (a fraction of a picosecond apart), and an exact comparison
# rejected them.
set slack_tolerance_ps 0.1
set worse {}
if { $setup_after < 0 && ($setup_after < $setup_before - $slack_tolerance_ps || $setup_total_after < $setup_total_before) } {
  lappend worse [format "setup %.2f ps from %.2f ps, TNS %.3f ns from %.3f ns" $setup_after $setup_before \
    [expr { $setup_total_after / 1000.0 }] [expr { $setup_total_before / 1000.0 }]]
}
if { $hold_after < 0 && ($hold_after < $hold_before - $slack_tolerance_ps || $hold_total_after < $hold_total_before) } {
  lappend worse [format "hold %.2f ps from %.2f ps, THS %.3f ns from %.3f ns" $hold_after $hold_before \
    [expr { $hold_total_after / 1000.0 }] [expr { $hold_total_before / 1000.0 }]]
}
if { $slew_after > $slew_before } {
  lappend worse "slew misses $slew_after from $slew_before"
}
if { $changed_footprints > 0 } {
  lappend worse "$changed_footprints cells added, moved or of another footprint"
}
if { [llength $worse] > 0 } {
  puts "ECO result rejected ([join $worse {, }]): 9_droute.odb goes on unchanged"
  file copy -force $build_dir/9_droute.odb $build_dir/10_eco.odb
} else {
  puts "ECO result kept"
  write_db $build_dir/10_eco.odb
}
