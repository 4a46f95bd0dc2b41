# Power grid

source flow/settings.tcl
source flow/load_kit.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_floorplan.odb

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps { grid layer values } {
  lassign $values width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Build the core grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_straps core M5 $strap_m5
add_straps core M6 $strap_m6
add_straps core M7 $strap_m7
add_straps core M8 $strap_m8
add_straps core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the cut spacing rules above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Join the memories' M4 supply bars to the M5 straps
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name dense_memories -macro -cells $dense_grid_masters -voltage_domains CORE -halo $halo
add_straps dense_memories M5 $strap_m5_dense
add_pdn_connect -grid dense_memories -layers {M4 M5}
add_pdn_connect -grid dense_memories -layers {M5 M6}

set other_masters [lmap master $macro_masters { expr { $master in $dense_grid_masters ? [continue] : $master } }]
define_pdn_grid -name memories -macro -cells $other_masters -voltage_domains CORE -halo $halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_db $build_dir/4_pdn.odb
