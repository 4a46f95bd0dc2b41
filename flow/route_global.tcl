# Global routing

source flow/settings_route.tcl
source flow/load_kit.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/7_repair.odb
read_kit_liberty_corners $repair_corners
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $dont_use_cells

# Route signals and clocks on M2 to M7, and leave M8 and M9 to the grid
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
set_macro_extension 2

# A route left with a few overflows is kept, so that detailed routing can try
# it and the record gives its figures; the log's overflow table says which
# Let the router give the critical nets the wider upper layers. On the
# placed block with ideal clocks, the worst path read -475.6 ps on the plain
# route and -135.3 ps on the resistance-aware one (run place_3).
pin_access
global_route -congestion_iterations 100 -allow_congestion -resistance_aware -verbose \
  -congestion_report_file $build_dir/logs/8_groute_congestion.rpt

estimate_parasitics -global_routing
report_clock_slacks "global route, SS"
report_clock_hold_slacks "global route, FF" FF

# Repair slew, setup and hold on the routed estimate. Without the setup
# repair the routed database missed by 320 ps (run route_1). The resizer
# routes each net that it changes into the existing route. The margins are
# in settings_route.tcl, with the figures that set them.
repair_design -slew_margin $route_slew_margin_pct -verbose
clock_buffers_to_clock_flavour "after repair_design"
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
allow_hold_cells
# The wider hold margin goes to the functional endpoints only. With it on
# the scan inputs as well, 11,331 endpoints were under it; of the 170 that
# the repair's log named in its first 1,640 buffers, 167 were scan links
# (Q to SI). It went on at 100 buffers a minute, which would have taken the
# block towards the 100,000-cell bar, and was stopped (386ad7d).
# The scan links had their shift-mode repair in 7_hold, and sign-off found
# no scan link short in run route_3. The false path lives in this session
# only, for this one repair, and is taken off before the plain-margin repair
# of every endpoint after it.
set scan_inputs [get_pins -quiet */SI]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $route_hold_margin_ps -verbose
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $hold_margin_ps -verbose

# Legalize, and route only the nets that moved into the route that the
# repair timed. A fresh route of the whole block after the repair undid most
# of its gain (-95.0 to -195.6 ps, run route_2). The incremental end needs
# its own -allow_congestion, or any congestion stops it (GRT-0116). The
# reach is in microns: the hold buffers crowd the log's entries, and with the
# default reach 8 cells found no place (run route_1).
global_route -start_incremental
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement -max_displacement {1500 300}
check_placement -verbose
global_route -end_incremental -allow_congestion -resistance_aware -verbose \
  -congestion_report_file $build_dir/logs/8_groute_congestion_repair.rpt
write_db $build_dir/8_repair.odb

estimate_parasitics -global_routing
report_clock_slacks "global route after repair, SS"
report_clock_hold_slacks "global route after repair, FF" FF
report_tns
report_design_area

global_connect
write_guides $build_dir/8_groute.guide
write_db $build_dir/8_groute.odb
