# Port register fence report
#
# openroad -no_init -exit scripts/port_fence_report.tcl, with FENCE_ODB set
# to a placed or routed database

read_db $::env(FENCE_ODB)
set block [ord::get_db_block]
set region [$block findRegion port_flops]
set group [$block findGroup port_flops]
set boxes [$region getBoundaries]
set dbu [$block getDbUnitsPerMicron]

# Follow a register's output through up to three gates to an output port
proc nearest_port {inst cx cy dbu} {
  set best -1
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$iterm getNet]]
    set seen {}
    for {set depth 0} {$depth < 4} {incr depth} {
      set next {}
      foreach net $frontier {
        if {[lsearch $seen $net] >= 0} {
          continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] ne "OUTPUT"} {
            continue
          }
          foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [expr {(abs($px - $cx) + abs($py - $cy)) / double($dbu)}]
            if {$best < 0 || $distance < $best} {
              set best $distance
            }
          }
        }
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {[$load getIoType] ne "INPUT" || [string match "*SDFH*" [[$gate getMaster] getName]]} {
            continue
          }
          foreach output [$gate getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $best
}

# Count the group's cells inside their region and measure each register
set total 0
set inside 0
set registers 0
set distance_sum 0.0
set distance_max 0.0
foreach inst [$group getInsts] {
  incr total
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region_box $boxes {
    if {$cx >= [$region_box xMin] && $cx <= [$region_box xMax] && $cy >= [$region_box yMin] && $cy <= [$region_box yMax]} {
      incr inside
      break
    }
  }
  if {![string match "*SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set distance [nearest_port $inst $cx $cy $dbu]
  if {$distance >= 0} {
    incr registers
    set distance_sum [expr {$distance_sum + $distance}]
    set distance_max [expr {max($distance_max, $distance)}]
  }
}
puts [format "Port fence: %d cells, %d inside port_flops; %d registers reach an output pin, %.1f um mean and %.1f um largest from cell centre to pin centre (Manhattan)" \
  $total $inside $registers [expr {$registers ? $distance_sum / $registers : 0.0}] $distance_max]
