# Detailed routing

source flow/settings_route.tcl
source flow/load_kit.tcl

set_thread_count $droute_thread_count

set build_dir $::env(BUILD_DIR)
read_db $build_dir/8_groute.odb
read_guides $build_dir/8_groute.guide
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The layers come from set_routing_layers: the router refuses its own
# -bottom_routing_layer and -top_routing_layer (DRT-0509)
detailed_route -output_drc $build_dir/logs/9_droute_drc.rpt \
  -save_guide_updates -verbose 1

# The kit has no antenna rules, so this reports only
check_antennas

write_db $build_dir/9_droute.odb
