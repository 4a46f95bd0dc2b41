# Stitched database with one fault in each of five chains
set build_dir [expr { [info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow" }]
set source_odb [expr { [info exists ::env(SOURCE_ODB)] ? $::env(SOURCE_ODB) : "$build_dir/5_scan.odb" }]
set target_odb [expr { [info exists ::env(TARGET_ODB)] ? $::env(TARGET_ODB) : "$build_dir/bad/scan_chains.odb" }]
set faults [expr { [info exists ::env(FAULTS)] ? $::env(FAULTS) : "ports domains lengths synchronizers ends" }]
read_db $source_odb
set db [ord::get_db]
set block [ord::get_db_block]

# Read the chains in shift order
set handle [open $build_dir/scan/chain_order.txt r]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line " "] chain position clock name
  dict lappend chains $chain [$block findInst $name]
}
close $handle

proc flop { chain position } {
  global chains
  return [lindex [dict get $chains $chain] $position]
}

proc output_net { inst } {
  return [[$inst findITerm QN] getNet]
}

proc link { inst net } {
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect $net
}

# Rebuild a synchronizer stage as a scan flop, as if scan replacement had missed it
proc scan_version { name } {
  global db block
  set inst [$block findInst $name]
  set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
  foreach pin {CLK D QN} net $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect [$block findNet scan_en]
  return $scan_inst
}

# Cut scan_out[23] off its buffer
if { "ports" in $faults } {
  [[$block findInst scan_out_buffer_23] findITerm Y] disconnect
  puts "bad case: scan_out\[23\] undriven"
}

# Swap a flop of lane 0 with one of the first core_clk chain
if { "domains" in $faults } {
  set lane [flop 0 100]
  set core [flop 5 100]
  set lane_net [output_net $lane]
  set core_net [output_net $core]
  link $lane [output_net [flop 5 99]]
  link $core [output_net [flop 0 99]]
  link [flop 0 101] $core_net
  link [flop 5 101] $lane_net
  puts "bad case: [$lane getName] moved to chain 5, [$core getName] to chain 0"
}

# Move the last 100 flops of chain 6 to the end of chain 7
if { "lengths" in $faults } {
  set length [llength [dict get $chains 6]]
  set cut [expr { $length - 100 }]
  set last_six [flop 6 end]
  set last_seven [flop 7 end]
  [[$block findInst scan_out_buffer_6] findITerm A] disconnect
  [[$block findInst scan_out_buffer_6] findITerm A] connect [output_net [flop 6 [expr { $cut - 1 }]]]
  link [flop 6 $cut] [output_net $last_seven]
  [[$block findInst scan_out_buffer_7] findITerm A] disconnect
  [[$block findInst scan_out_buffer_7] findITerm A] connect [output_net $last_six]
  puts "bad case: chain 6 cut to $cut flops, chain 7 given the other 100"
}

# Put a core synchronizer's second stage into chain 8
if { "synchronizers" in $faults } {
  set stage [scan_version {u_core_regs.u_config_sync.stage2_reg$_DFF_P_}]
  link $stage [output_net [flop 8 10]]
  link [flop 8 11] [output_net $stage]
  puts "bad case: [$stage getName] inserted into chain 8"
}

# End chain 9 on a core synchronizer's first stage
if { "ends" in $faults } {
  set stage [$block findInst {u_core_regs.u_snapshot_sync.stage1_reg$_DFF_P_}]
  [[$block findInst scan_out_buffer_9] findITerm A] disconnect
  [[$block findInst scan_out_buffer_9] findITerm A] connect [output_net $stage]
  puts "bad case: scan_out\[9\] driven from [$stage getName]"
}

file mkdir [file dirname $target_odb]
write_db $target_odb
