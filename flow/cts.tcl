# Clock trees

source flow/settings_route.tcl
source flow/load_kit.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_dplace.odb
read_kit_liberty SS
read_sdc_strict $::env(SDC_FILE)
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]

# Clock gates and root muxes in their tree's flavour and size. The kit has
# Verilog models only for RVT cells, so the RTL names RVT and the swap is
# made here. Every gate's clock pin still hangs on its root mux.
proc flavour_master { master_name vt } {
  global db
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_$vt" new_name
  set master [$db findMaster $new_name]
  if { $master eq "NULL" } {
    error "no master $new_name"
  }
  return $master
}
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { [string match ICG* $master_name] } {
    set mux_name [[[driver_of [[$inst findITerm CLK] getNet]] getInst] getName]
  } elseif { [regexp {^(u_[a-z0-9_]*clock_mux[0-9]*)\.} $name -> mux_name] } {
    set mux_name $mux_name.u_mux
  } else {
    continue
  }
  set clock_name [dict get $scan_clock_muxes [lindex [split $mux_name .] 0]]
  set vt [tree_vt $clock_name]
  if { [string match ICG* $master_name] } {
    set size [expr { $clock_name eq "core_clk" ? $core_clock_gate_size : $clock_gate_size }]
    regsub {^ICGx[0-9]+} $master_name $size master_name
  }
  set new_master [flavour_master $master_name $vt]
  if { [$new_master getName] ne [[$inst getMaster] getName] } {
    $inst swapMaster $new_master
    incr swapped
  }
}
puts "Clock cells swapped to their tree's flavour and size: $swapped"

set dbu [$block getDbUnitsPerMicron]

# Tree shape: sinks per leaf, children per buffer above it, and the cells
# of each level, from the leaves up. The fourth level takes up to 9, so
# that up to 72 third-level buffers still make 8 groups and three levels
# of 2 reach the root. With 8, run route_17's 66 third-level buffers (40 in
# route_16, where more groups of 12 fitted the 80 um span) made 10 groups,
# a fourth level of 2 followed, and the extra buffer put core_clk's
# insertion at 364.7 ps at SS, over its 350 ps.
set leaf_sinks 24
set level_fanout {16 12 9 2 2 2 2}
set level_span {40.0 80.0 1e9 1e9 1e9 1e9 1e9}
set level_sizes {BUFx12 BUFx16f BUFx24 BUFx24 BUFx24 BUFx24 BUFx24}
set small_gate_span 25.0
set leaf_span 40.0
set gate_sinks 192
set gate_span 60.0

proc iterm_location { iterm } {
  global dbu
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

proc sinks_of { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Split items {iterm x y} at the median of their longer side until each
# group holds at most the given count
proc bisect { items limit { span 1e9 } } {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $items] <= $limit && ($width + $height <= $span || [llength $items] == 1) } {
    return [list $items]
  }
  set sorted [lsort -real -index [expr { $width >= $height ? 1 : 2 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [bisect [lrange $sorted 0 [expr { $half - 1 }]] $limit $span] [bisect [lrange $sorted $half end] $limit $span]]
}

proc centre_of { items } {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

# Put a buffer at the centre of its group and move the group onto its output
proc drive_group { master_name name items } {
  global db block dbu
  lassign [centre_of $items] x y
  set buffer [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# Cluster items level by level up to a given count of tops; returns the tops
# and the number of levels added
proc build_levels { prefix items first_level top_count } {
  global level_fanout level_buffers level_insts level_span
  set level $first_level
  while { [llength $items] > $top_count } {
    set index 0
    set parents {}
    foreach group [bisect $items [lindex $level_fanout [expr { $level - 1 }]] [lindex $level_span [expr { $level - 1 }]]] {
      set parent [drive_group [lindex $level_buffers $level] ${prefix}_l[expr { $level + 1 }]_$index $group]
      lappend parents $parent
      dict lappend level_insts $prefix,[expr { $level + 1 }] [[lindex $parent 0] getInst]
      incr index
    }
    set items $parents
    incr level
  }
  return [list $items [expr { $level - $first_level }]]
}

# Build one clock's tree from its root mux. Registers and memories hang on
# leaf buffers; a gate with few, close registers drives them itself and
# stands in for a leaf buffer; a larger gate drives its own leaf buffers
# and stands in for a buffer that many levels up. Every sink is therefore
# the same number of cells from the root mux.
proc build_clock_tree { prefix root_net vt { strip_y "" } } {
  global level_insts level_sizes
  global db block dbu leaf_sinks small_gate_span level_buffers macro_halo leaf_span gate_sinks gate_span
  set level_insts [dict create]
  set level_buffers [lmap size $level_sizes { string cat $size _ASAP7_75t_ $vt }]
  set registers {}
  set memories [dict create]
  set pending {}
  foreach iterm [sinks_of $root_net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      dict lappend memories [$inst getName] $iterm
    } elseif { [string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend pending $inst
    } else {
      lappend registers [list $iterm {*}[iterm_location $iterm]]
    }
  }

  # Leaves of the ungated registers
  set index 0
  set levels [dict create]
  foreach group [bisect $registers $leaf_sinks $leaf_span] {
    dict lappend levels 1 [drive_group [lindex $level_buffers 0] ${prefix}_leaf_$index $group]
    incr index
  }

  # One leaf buffer beside each memory's clock pins
  dict for {name iterms} $memories {
    set items [lmap iterm $iterms { list $iterm {*}[iterm_location $iterm] }]
    set memory [$block findInst $name]
    set box [$memory getBBox]
    lassign [centre_of $items] x y
    set edge [expr { $x < ([$box xMin] + [$box xMax]) / 2.0 / $dbu ? [$box xMin] / double($dbu) - $macro_halo - 2.0 : [$box xMax] / double($dbu) + $macro_halo }]
    set item [drive_group [lindex $level_buffers 0] ${prefix}_memory_$index [lmap item $items { list [lindex $item 0] $edge [lindex $item 2] }]]
    dict lappend levels 1 $item
    incr index
  }

  # Clone each gate whose registers are many or spread, one copy per group,
  # because one gate across 136 um of registers gave 155 ps edges
  set gates {}
  set clones 0
  foreach gate $pending {
    set gated_net [[$gate findITerm GCLK] getNet]
    set items [lmap iterm [sinks_of $gated_net] { list $iterm {*}[iterm_location $iterm] }]
    if { [llength $items] == 0 } {
      continue
    }
    lappend gates $gate
    set groups [bisect $items $gate_sinks $gate_span]
    foreach group [lrange $groups 1 end] {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$clones"]
      set clone_net [odb::dbNet_create $block "[$gated_net getName]_copy$clones"]
      $clone_net setSigType CLOCK
      foreach iterm [$gate getITerms] {
        set name [[$iterm getMTerm] getName]
        if { [$iterm getNet] ne "NULL" && $name ni {GCLK} } {
          [$clone findITerm $name] connect [$iterm getNet]
        }
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $clone_net
      }
      lassign [centre_of $group] x y
      $clone setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
      $clone setPlacementStatus PLACED
      lappend gates $clone
      incr clones
    }
  }
  puts "Clock gates cloned: $clones"

  # Clock gates at the level their own subtree gives them
  set small 0
  set gate_index 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set items [lmap iterm [sinks_of $gated_net] { list $iterm {*}[iterm_location $iterm] }]
    if { [llength $items] == 0 } {
      continue
    }
    set xs [lsort -real [lmap item $items { lindex $item 1 }]]
    set ys [lsort -real [lmap item $items { lindex $item 2 }]]
    set span [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
    if { [llength $items] <= $leaf_sinks && $span <= $small_gate_span } {
      set level 1
      incr small
    } else {
      set leaves {}
      set leaf_index 0
      foreach group [bisect $items $leaf_sinks $leaf_span] {
        set leaf [drive_group [lindex $level_buffers 0] ${prefix}_gate${gate_index}_leaf_$leaf_index $group]
        # Leaves of a gate stay on the gate's own net until the tops move
        lappend leaves $leaf
        incr leaf_index
      }
      lassign [build_levels ${prefix}_gate$gate_index $leaves 1 12] tops added
      foreach top $tops {
        [lindex $top 0] disconnect
        [lindex $top 0] connect $gated_net
      }
      set items $tops
      set level [expr { 2 + $added }]
    }
    lassign [centre_of $items] x y
    $gate setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $gate setPlacementStatus PLACED
    dict lappend levels $level [list [$gate findITerm CLK] $x $y]
    incr gate_index
  }

  # Levels above, taking in the gates of each level as they come
  set level 1
  set items {}
  set top_level [tcl::mathfunc::max {*}[dict keys $levels]]
  while { 1 } {
    if { [dict exists $levels $level] } {
      set items [concat $items [dict get $levels $level]]
    }
    if { [llength $items] <= 2 && $level >= $top_level } {
      break
    }
    lassign [build_levels $prefix $items $level [expr { [llength $items] - 1 }]] items added
    incr level
  }

  # Root buffer beside the mux, so that the mux drives one short wire
  set root [drive_group [lindex $level_buffers end] ${prefix}_root $items]
  [lindex $root 0] connect $root_net
  [[lindex $root 0] getInst] setLocation {*}[[[driver_of $root_net] getInst] getLocation]
  # Keep the two levels under the root in the south strip, so that the long
  # east and west runs go level and climb only once, below their branch.
  # Centred on their children, they gave 125 to 140 ps from the root.
  if { $strip_y ne "" } {
    foreach top_level [list $level [expr { $level - 1 }]] {
      if { ![dict exists $level_insts $prefix,$top_level] } {
        continue
      }
      foreach inst [dict get $level_insts $prefix,$top_level] {
        $inst setLocation [lindex [$inst getLocation] 0] [expr { round($strip_y * $dbu) }]
      }
    }
  }
  puts [format "Clock tree %s: %d registers, %d memories, %d gates (%d small), %d levels and the root" \
    $prefix [llength $registers] [dict size $memories] [llength $gates] $small $level]
}

# Build each clock's tree from its root mux
set strip_y [expr { [[$block getCoreArea] yMin] / double($dbu) + $south_strip / 2 }]
foreach {mux_name clock_name} $scan_clock_muxes {
  set mux [$block findInst $mux_name.u_mux]
  build_clock_tree [string map {_clock_mux {}} $mux_name] [[$mux findITerm Y] getNet] [tree_vt $clock_name] \
    [expr { $clock_name eq "core_clk" ? $strip_y : "" }]
}

# Legalize the new buffers and moved gates
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock [all_clocks] {
  report_clock_latency -clock [get_name $clock]
}
report_clock_slacks "clock trees, ideal budgets, SS"

# Count the clock buffers
set clock_buffers 0
foreach inst [$block getInsts] {
  set out [$inst findITerm Y]
  if { [string match BUF* [[$inst getMaster] getName]] && $out ne "NULL" && [$out getNet] ne "NULL"
       && [[$out getNet] getSigType] eq "CLOCK" } {
    incr clock_buffers
  }
}
puts "Clock buffers: $clock_buffers"

global_connect
write_db $build_dir/7_cts.odb
