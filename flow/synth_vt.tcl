# Threshold balance after synthesis

source flow/settings.tcl
source flow/load_kit.tcl
read_kit_lefs
read_kit_liberty SS

set out_dir $::env(BUILD_DIR)/synth
read_verilog $out_dir/yosys.v
link_design $design_name
read_sdc_strict $::env(SDC_FILE)

proc std_cells { pattern } {
  return [get_cells -filter "ref_name =~ *_ASAP7_75t_$pattern"]
}

proc output_slack { cell } {
  set slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if { $pin_slack ne "" && $pin_slack < $slack } {
      set slack $pin_slack
    }
  }
  return $slack
}

set total [llength [std_cells *]]
set slvt [std_cells SL]
set limit [expr { int(floor($slvt_share_target * $total)) }]
set excess [expr { [llength $slvt] - $limit }]
puts [format "SLVT before: %d of %d cells (%.1f%%), target %.0f%%" \
  [llength $slvt] $total [expr { 100.0 * [llength $slvt] / $total }] [expr { 100 * $slvt_share_target }]]
report_worst_slack -max

# Move the SLVT cells with the most slack to LVT
if { $excess > 0 } {
  set ranked {}
  foreach cell $slvt {
    lappend ranked [list [output_slack $cell] [get_full_name $cell] [get_property $cell ref_name]]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  foreach entry [lrange $ranked 0 [expr { $excess - 1 }]] {
    lassign $entry slack name master
    replace_cell $name [regsub {_SL$} $master _L]
  }
  puts [format "Moved %d cells to LVT, the last with %.1f ps of slack" $excess [lindex $ranked [expr { $excess - 1 }] 0]]
}

set slvt_after [llength [std_cells SL]]
set share [expr { double($slvt_after) / $total }]
puts [format "SLVT after: %d of %d cells (%.1f%%)" $slvt_after $total [expr { 100 * $share }]]
report_worst_slack -max
set handle [open $out_dir/cell_count.txt a]
puts $handle [format "SLVT share after balance %.1f%% (%d cells)" [expr { 100 * $share }] $slvt_after]
close $handle
if { $share > $slvt_share_limit } {
  error "SLVT share is over the limit"
}

write_verilog $out_dir/$design_name.v
