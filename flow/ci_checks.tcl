# Placement checks for continuous integration

source flow/settings.tcl
source flow/load_kit.tcl

set odb_file $::env(CHECK_ODB)
read_db $odb_file
read_kit_liberty SS

set block [ord::get_db_block]
set failures 0

proc result { name passed detail } {
  global failures
  puts [format "%-22s %-4s %s" $name [expr { $passed ? "PASS" : "FAIL" }] $detail]
  if { !$passed } {
    incr failures
  }
}

puts "Checking $odb_file"

# Count constraints that match nothing
sta::redirect_string_begin
set read_failed [catch { read_sdc $::env(SDC_FILE) } message]
set text [sta::redirect_string_end]
set misses [regexp -all -line -inline {^.*(not found|no valid objects|matched nothing).*$} $text]
foreach {line match} $misses {
  puts "  $line"
}
if { $read_failed } {
  puts "  $message"
}
result sdc_matches [expr { !$read_failed && [llength $misses] == 0 }] "[expr { [llength $misses] / 2 }] constraints match nothing"

# Look for unconstrained endpoints with check_setup
set_wire_parasitics
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set text [string trim [sta::redirect_string_end]]
set findings [regexp -all -line {^Warning} $text]
if { $findings > 0 } {
  puts $text
}
result check_setup [expr { $findings == 0 }] "$findings findings"

# Check macros against the die, the grid and each other
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isPlaced] } {
    puts "  $name is not placed"
    incr illegal
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    puts "  $name lies outside the die"
    incr illegal
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    puts "  $name is off the manufacturing grid"
    incr illegal
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr { $i + 1 }]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      puts "  [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr illegal
    }
  }
}
result macros_legal [expr { $illegal == 0 && [llength $macros] > 0 }] "[llength $macros] macros, $illegal faults"

# Check that every supply pin is on its supply net
set supply_faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr { $type eq "POWER" ? "VDD" : "VSS" }]
    if { $net eq "NULL" || [$net getName] ne $wanted } {
      if { $supply_faults < 10 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
      incr supply_faults
    }
  }
}
result supply_pins [expr { $supply_faults == 0 }] "$supply_faults supply pins off VDD or VSS"

# Check that each supply net has a grid and block pins
set grid_faults 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net eq "NULL" || ![$net isSpecial] || [llength [$net getBTerms]] == 0 || [llength [$net getSWires]] == 0 } {
    puts "  $name has no grid or no block pin"
    incr grid_faults
  }
}
result supply_grid [expr { $grid_faults == 0 }] "$grid_faults supply nets without grid or pins"

# Count grid vias onto the M4 supply bars of each macro
set macro_vias [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getTechVia]
      if { $via eq "NULL" } {
        set via [$sbox getBlockVia]
      }
      if { [[$via getBottomLayer] getName] ne "M4" } {
        continue
      }
      foreach inst $macros {
        set box [$inst getBBox]
        if { [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax] } {
          dict incr macro_vias "[$inst getName] $name"
        }
      }
    }
  }
}
set unreached 0
foreach inst $macros {
  foreach name {VDD VSS} {
    if { ![dict exists $macro_vias "[$inst getName] $name"] } {
      puts "  [$inst getName] has no via onto its $name pin"
      incr unreached
    }
  }
}
result macro_supplies [expr { $unreached == 0 }] "$unreached macro supply pins off the grid"

if { $failures > 0 } {
  puts "CI checks: FAIL ($failures)"
  exit 1
}
puts "CI checks: PASS"
