# Repair in scan shift, on the trees before the functional repair. This
# session sees no functional setup, and its hold buffers in front of shared
# register outputs took the functional worst slack from -48.4 to -153.5 ps
# when it ran after the functional repair (run route_1); run first, the
# functional repair after it recovers them (-49.3 ps, TNS -0.36 ns).

source flow/settings_route.tcl
source flow/load_kit.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/7_cts.odb
read_kit_liberty_corners $repair_corners

# scan_en is free here and held in the functional constraints, so only this
# session sees its fanout of every scan flop and clock gate
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

estimate_parasitics -placement
report_clock_slacks "shift, before repair"

repair_design -verbose
clock_buffers_to_clock_flavour "after repair_design"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -verbose
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -verbose

# The shift hold buffers crowd the gated counters and the log; with the
# default reach of 500 sites and 100 rows, 14 cells found no place (run route_1)
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement -max_displacement {1500 300}
check_placement -verbose

estimate_parasitics -placement
report_clock_slacks "shift, after repair"
report_clock_hold_slacks "shift, after repair, FF" FF
report_worst_slack -min

# The paths between the ports and the registers get a wider margin in this
# mode. Their budgets count from the register nearest the mean arrival of
# scan_clk, which spans the long core tree and the short lane trees, so the
# core registers at the end of their tree sit furthest past that reference;
# the repairs and routing after this stage moved them further (run route_4:
# shift hold -19.6 ps at SS on scan_in[18], -12.6 ps at FF, scan_out[2]
# -4.6 ps at TT, all over the 5 ps margin here). Every port's paths get it,
# the functional ports' too: with the scan ports alone (run route_6), the
# AHB write data missed by 7.3 ps at FF (hwdata[19] to u_ahb_regs.seed[19],
# 24 endpoints). The register-to-register paths keep the plain margin,
# which the links met at sign-off. The false path lives in this session
# only, and comes last in it: the database keeps no constraint, and taking
# it off again with unset_path_exceptions grew the session past 46 GB
# (killed by the kernel).
set registers [all_registers]
set_false_path -hold -from $registers -to $registers
repair_timing -hold -hold_margin $shift_port_hold_margin_ps -verbose
detailed_placement -max_displacement {1500 300}
check_placement -verbose
estimate_parasitics -placement
report_clock_hold_slacks "shift, ports' paths only, after their repair, FF" FF
report_worst_slack -min

report_design_area

global_connect
write_db $build_dir/7_hold.odb
