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
buffer_ports

# Place timing-driven at the real clock
global_placement -timing_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding \
  -timing_driven_net_weight_max $timing_net_weight_max \
  -keep_resize_below_overflow $keep_resize_below_overflow

estimate_parasitics -placement
report_clock_slacks "global placement before repair, SS"

# Repair slew, capacitance and fanout, then setup
repair_design -verbose
estimate_parasitics -placement
repair_timing -setup -verbose

estimate_parasitics -placement
report_clock_slacks "global placement, SS"

# Tie the new cells to the supplies
global_connect

write_db $build_dir/5_gplace.odb
