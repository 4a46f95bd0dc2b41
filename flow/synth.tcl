# Synthesis

yosys -import
source flow/settings.tcl

set out_dir $::env(BUILD_DIR)/synth
file mkdir $out_dir
set rtl_files $::env(RTL_FILES)

# Read cells and memories as black boxes
set slow_libs [std_liberty_files SS]
foreach lib [concat $slow_libs $macro_liberty_files] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Elaborate the RTL
set blackboxes {}
foreach master $macro_masters {
  lappend blackboxes --blackboxed-module $master
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories \
  --top $design_name {*}$blackboxes {*}$rtl_files
setattr -unset init

hierarchy -check -top $design_name

# Mark synchronizer stages, which scan leaves plain
foreach module $plain_flop_modules {
  setattr -set scan_plain 1 "$module*/t:\$*dff*"
}

# List the modules that slang made for one unit, one per instance
proc unit_modules { unit } {
  set listing [tee -q -s result.string ls]
  set modules {}
  foreach line [lrange [split $listing "\n"] 2 end] {
    set module [string trim $line]
    if { [string match "$unit\$*" $module] || $module eq $unit } {
      lappend modules $module
    }
  }
  return $modules
}

# Keep the units whole so that their cells can be counted
foreach unit $synth_units {
  foreach module [unit_modules $unit] {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# Synthesize without the generic ABC pass or the adder map, which left deep adder chains at this size
synth -top $design_name -flatten -noabc -run :fine
synth -top $design_name -noabc -run fine:check

# Name flops after their outputs
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# Map flops to LVT, then logic for the slow corner
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Write the drive and load that ABC assumes
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $synth_driver_cell"
puts $handle "set_load $synth_load_ff"
close $handle

# Map logic to all three thresholds against the clock period
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -script flow/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $synth_period_ps

# Tie constants and buffer feedthroughs
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell H -locell {*}$tie_low_cell L
insbuf -buf $synth_driver_cell A Y

# Count cells per unit
tee -q -o $out_dir/stat_units.txt stat {*}$liberty_args

set handle [open $out_dir/cell_count.txt w]
puts $handle [format "%-20s %9s %11s %11s" unit instances cells_each cells_total]
foreach unit $synth_units {
  set instances 0
  set unit_cells 0
  foreach module [unit_modules $unit] {
    regexp {(\d+)} [tee -q -s result.string select -count "$module/t:*"] cells
    incr instances
    incr unit_cells $cells
  }
  if { $instances > 0 } {
    puts $handle [format "%-20s %9d %11d %11d" $unit $instances [expr { $unit_cells / $instances }] $unit_cells]
  }
}
set top_cells [tee -q -s result.string select -count "$design_name/t:*_ASAP7_75t_*" "$design_name/t:fake*"]
regexp {(\d+)} $top_cells top_cells
puts $handle [format "%-20s %9d %11d %11d" "top level" 1 $top_cells $top_cells]
close $handle

# Flatten and write
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped

# List the synchronizer stages for the scan step
set plain_flops [tee -q -s result.string select -list a:scan_plain]
set handle [open $out_dir/plain_flops.txt w]
foreach name [split [string trim $plain_flops] "\n"] {
  if { $name ne "" } {
    puts $handle [string range $name [expr { [string first / $name] + 1 }] end]
  }
}
close $handle

# Report the threshold mix
set all_cells [tee -q -s result.string select -count t:*_ASAP7_75t_*]
set slvt_cells [tee -q -s result.string select -count t:*_ASAP7_75t_SL]
regexp {(\d+)} $all_cells all_cells
regexp {(\d+)} $slvt_cells slvt_cells
set slvt_share [expr { double($slvt_cells) / $all_cells }]
set handle [open $out_dir/cell_count.txt a]
puts $handle [format "%-20s %9s %11s %11d" "all cells" "" "" $all_cells]
puts $handle [format "SLVT share after mapping %.1f%% (%d cells, limit %.0f%%)" [expr { 100 * $slvt_share }] $slvt_cells [expr { 100 * $slvt_share_limit }]]
close $handle
puts [exec cat $out_dir/cell_count.txt]
tee -q -o $out_dir/stat_flat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/yosys.v
