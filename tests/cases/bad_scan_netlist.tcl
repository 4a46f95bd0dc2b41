# Netlist with the scan inputs of two flops of chain 7 swapped
set build_dir [expr { [info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow" }]
set source_odb [expr { [info exists ::env(SOURCE_ODB)] ? $::env(SOURCE_ODB) : "$build_dir/6_dplace.odb" }]
set target_netlist [expr { [info exists ::env(TARGET_NETLIST)] ? $::env(TARGET_NETLIST) : "$build_dir/bad/scan_swapped.v" }]
set_thread_count 1
read_db $source_odb
set block [ord::get_db_block]

# Find positions 100 and 300 of chain 7 in the chain order
set handle [open $build_dir/scan/chain_order.txt r]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line " "] chain position clock name
  if { $chain == 7 && $position in {100 300} } {
    set flop($position) [$block findInst $name]
  }
}
close $handle

# Swap their scan inputs, which cuts 200 flops out of the chain into a loop
set first [$flop(100) findITerm SI]
set second [$flop(300) findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "bad case: scan inputs of [$flop(100) getName] and [$flop(300) getName] swapped"

file mkdir [file dirname $target_netlist]
write_verilog $target_netlist
