# Extraction of the routed database for the ECO, in a session of its own:
# extract_parasitics drops the wires' patches from the database in memory,
# so the session that changes and writes the database must not run it

source flow/settings_route.tcl
source flow/load_kit.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/9_droute.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_droute.spef
