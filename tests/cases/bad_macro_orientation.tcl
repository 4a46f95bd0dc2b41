# Placed database with one data macro turned R180
set source_odb [expr { [info exists ::env(SOURCE_ODB)] ? $::env(SOURCE_ODB) : "build/flow/5_gplace.odb" }]
set target_odb [expr { [info exists ::env(TARGET_ODB)] ? $::env(TARGET_ODB) : "build/flow/bad/macro_r180.odb" }]
read_db $source_odb
set block [ord::get_db_block]

# Turn the macro in place
set macro [$block findInst u_bank0.u_data1.u_macro]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation $x $y
$macro setPlacementStatus LOCKED
puts "bad case: [$macro getName] turned to [$macro getOrient]"

file mkdir [file dirname $target_odb]
write_db $target_odb
