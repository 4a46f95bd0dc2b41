# Detailed placement

source flow/settings.tcl
source flow/load_kit.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_scan.odb
read_kit_liberty SS
read_sdc_strict $::env(SDC_FILE)
set_wire_parasitics

# Legalize
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_slacks "detailed placement, SS"
report_design_area

# Threshold mix after repair
set total [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_*"]]
set slvt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]]
puts [format "SLVT share %.1f%% (%d of %d cells, limit %.0f%%)" \
  [expr { 100.0 * $slvt / $total }] $slvt $total [expr { 100 * $slvt_share_limit }]]

# Tie the new cells to the supplies
global_connect

write_db $build_dir/6_dplace.odb
