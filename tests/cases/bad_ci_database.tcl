# Placed database with an overlapping macro and a loose supply pin
set source_odb [expr { [info exists ::env(SOURCE_ODB)] ? $::env(SOURCE_ODB) : "build/flow/5_gplace.odb" }]
set target_odb [expr { [info exists ::env(TARGET_ODB)] ? $::env(TARGET_ODB) : "build/flow/bad/overlap_loose_supply.odb" }]
read_db $source_odb
set block [ord::get_db_block]

# Move one data macro onto its neighbour
set moved [$block findInst u_bank0.u_data1.u_macro]
set other [$block findInst u_bank0.u_data0.u_macro]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$other getBBox] xMin] + 5000}] [[$other getBBox] yMin]

# Disconnect one scan flop from VDD
foreach inst [$block getInsts] {
  if { [string match "SDFHx1_*" [[$inst getMaster] getName]] } {
    [$inst findITerm VDD] disconnect
    puts "bad case: [$inst getName]/VDD disconnected"
    break
  }
}

file mkdir [file dirname $target_odb]
write_db $target_odb
