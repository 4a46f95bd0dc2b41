# Flow settings from the clock trees on

source flow/settings.tcl

# Clock trees, LVT as the plan asks
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffer_cells {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set clock_cell_vt L
set clock_macro_buffer BUFx12_ASAP7_75t_L
set clock_gate_direct_sinks 12
set clock_gate_lift 1

# A clock gate drives its own subtree, and ICGx1 gave it 110 ps edges
set clock_gate_size [expr { [info exists ::env(CLOCK_GATE_SIZE)] ? $::env(CLOCK_GATE_SIZE) : "ICGx4" }]

# Repair after the tree, with the slow corner for setup and the fast one for hold
set repair_corners {SS FF}
set setup_margin_ps 10
set hold_margin_ps 5

# Hold repair may use the delay cells that the other steps leave out. With
# BUFx2 alone the shift session put in 14,607 hold buffers, with them 8,734.
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
proc allow_hold_cells { } {
  global hold_cells
  foreach cell $hold_cells {
    unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_*]
  }
}

# Global routing, the kit's own adjustment
set route_layer_adjustment 0.25

# Fill, in the primary flavour
set fill_cells [lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { format %s_ASAP7_75t_%s $cell $primary_vt }]


# Slow and fast views in one session, for repair at both corners. The
# memories have one view, read at each corner.
proc read_kit_liberty_corners { corners } {
  global macro_liberty_files
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [std_liberty_files $corner] $macro_liberty_files] {
      read_liberty -corner $corner $lib
    }
  }
}

# Worst hold slack of each clock, at the fast corner
proc report_clock_hold_slacks { label corner } {
  puts "Worst hold slack per clock ($label):"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -path_delay min -group_path_count 1 -corner $corner]
    if { [llength $paths] == 0 } {
      puts [format "  %-10s no path" $name]
      continue
    }
    set path [lindex $paths 0]
    puts [format "  %-10s %9.1f ps  %s -> %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
