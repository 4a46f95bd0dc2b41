# Timing ECO on the routed database

source flow/settings_route.tcl
source flow/load_kit.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/9_droute.odb
read_kit_liberty_corners $repair_corners
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set db [ord::get_db]

# Extract the routed wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_droute.spef

# Repair on the extraction, with a placement estimate for each net that it
# changes. The session holds no global routes: repair_timing on a design whose
# every net is routed builds its trees from them, and stopped on RSZ-0074 (run
# route_1). Once repair_design has added a buffer it keeps this estimate.
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/9_droute.spef
}
report_clock_slacks "routed, before the ECO, SS"
report_clock_hold_slacks "routed, before the ECO, FF" FF

# Worst setup and hold slack in ps over both corners, and pins over their
# slew limit
proc figure_list { } {
  return [list [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] \
    [sta::max_slew_violation_count]]
}
lassign [figure_list] setup_before hold_before slew_before

# A routed database with nothing to repair goes on unchanged, without a
# detailed route of its own
if { $setup_before >= 0 && $hold_before >= 0 && $slew_before == 0 } {
  puts "ECO nothing to repair: 9_droute.odb goes on unchanged"
  file copy -force $build_dir/9_droute.odb $build_dir/10_eco.odb
  exit
}

# The router's cost of a net with a non-default rule underflowed an edge's
# usage in an incremental route (GRT-0228, run route_1). The clock nets keep
# their routed wires, so the rule is taken off before the incremental route.
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "ECO non-default rules taken off: $ndr_nets nets"

# Note each cell and its pins, to find the nets that the repair touches
proc net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y,[[[$iterm getInst] getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_masters { } {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Setup and hold in ps, TNS in ns, and pins over their slew limit
proc timing_figures { } {
  return [format "setup WNS %.1f ps TNS %.3f ns, hold WNS %.1f ps TNS %.3f ns, slew violations %d" \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e9 }] \
    [expr { [sta::worst_slack_cmd min] * 1e12 }] [expr { [sta::total_negative_slack_cmd min] * 1e9 }] \
    [sta::max_slew_violation_count]]
}

set before [net_pins]
set masters_before [cell_masters]
puts "ECO before: [timing_figures]"

# Keep the hold buffers, of shift mode too, which this session doesn't see
set hold_buffers [get_cells hold*]
set_dont_touch $hold_buffers

# Slew: repair_design buffers a net and then times it on the placement
# estimate. In run route_3 it buffered 19 nets and setup went from -30.3 to
# -80.6 ps, so it runs only where extraction finds slew misses, which the
# slew margin of the global-route repair is there to leave few of.
if { $slew_before > 0 } {
  repair_design -verbose
  clock_buffers_to_clock_flavour "ECO repair"
}

# Setup by sizing, Vt swap and pin swap only: no buffer, clone or removal
# changes a routed net's topology, so the extraction of every net stays
# valid but for the pin loads
if { $setup_before < 0 } {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
}
unset_dont_touch $hold_buffers
if { $hold_before < 0 } {
  allow_hold_cells
  repair_timing -hold -hold_margin 0 -verbose
}

# Start the incremental route only now. Started before the repair, it
# followed the resizer's net edits on a session without global routes and
# stopped on GRT-0703.
global_route -start_incremental

# The same reach as the stages before: the log's entries are crowded
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement -max_displacement {1500 300}
check_placement -verbose

# Count the cells that the repair added, removed and resized
set masters_after [cell_masters]
set added 0
set resized 0
dict for {name master} $masters_after {
  if { ![dict exists $masters_before $name] } {
    incr added
  } elseif { [dict get $masters_before $name] ne $master } {
    incr resized
  }
}
set removed [expr { [dict size $masters_before] + $added - [dict size $masters_after] }]
puts "ECO cells: $added added, $removed removed, $resized resized"
puts "ECO after repair, estimate: [timing_figures]"

# Reroute every net whose pins changed or moved
set after [net_pins]
set rerouted {}
foreach net_name [dict keys $after] {
  if { ![dict exists $before $net_name] || [dict get $before $net_name] ne [dict get $after $net_name] } {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $net
  }
}
puts "ECO nets rerouted: [llength $rerouted]"

# Save the legalized design, from which routing can be tried again
write_db $build_dir/10_eco_placed.odb

global_route -end_incremental
set unguided 0
foreach net $rerouted {
  if { [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
puts "ECO rerouted nets without guides: $unguided"
set_thread_count $droute_thread_count
detailed_route -output_drc $build_dir/logs/10_eco_drc.rpt -verbose 1
set drc_report [open $build_dir/logs/10_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
puts "ECO detailed-route violations: $violations"

# Time the routed result on a fresh extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/10_eco.spef
}
report_clock_slacks "after the ECO, SS"
report_clock_hold_slacks "after the ECO, FF" FF
puts "ECO after, extracted: [timing_figures]"

global_connect
write_db $build_dir/10_eco_candidate.odb

# The ECO's result goes on only when no class is worse than before it: the
# worst setup and hold slack each at least as good (or met), and no more
# slew misses. Otherwise the routed database goes on unchanged, and the log
# says why.
lassign [figure_list] setup_after hold_after slew_after
set worse {}
if { $setup_after < 0 && $setup_after < $setup_before } {
  lappend worse [format "setup %.1f ps from %.1f ps" $setup_after $setup_before]
}
if { $hold_after < 0 && $hold_after < $hold_before } {
  lappend worse [format "hold %.1f ps from %.1f ps" $hold_after $hold_before]
}
if { $slew_after > $slew_before } {
  lappend worse "slew misses $slew_after from $slew_before"
}
if { $violations > 0 } {
  lappend worse "$violations routing violations"
}
if { [llength $worse] > 0 } {
  puts "ECO result rejected ([join $worse {, }]): 9_droute.odb goes on unchanged"
  file copy -force $build_dir/9_droute.odb $build_dir/10_eco.odb
} else {
  puts "ECO result kept"
  file copy -force $build_dir/10_eco_candidate.odb $build_dir/10_eco.odb
}
