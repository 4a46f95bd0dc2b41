# Scan flop replacement

source flow/settings.tcl
source flow/load_kit.tcl
read_kit_lefs
read_kit_liberty SS

set build_dir $::env(BUILD_DIR)
read_verilog $build_dir/1_synth.v
link_design $design_name

set db [ord::get_db]
set block [ord::get_db_block]

# Read the synchronizer stages named by synthesis
set plain_names [dict create]
set handle [open $build_dir/synth/plain_flops.txt r]
foreach line [split [read $handle] "\n"] {
  if { [string trim $line] ne "" } {
    dict set plain_names [string trim $line] 0
  }
}
close $handle

# Tie the scan inputs low until the chains are stitched
set scan_enable [$block findNet $scan_enable_port]
if { $scan_enable eq "NULL" } {
  error "no net $scan_enable_port"
}
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_low]
[$tie_inst findITerm L] connect $tie_net

set swapped 0
set inverted 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  set plain_key [string map {\\ {}} $name]
  if { [dict exists $plain_names $plain_key] } {
    dict set plain_names $plain_key 1
    incr kept
    continue
  }
  if { ![regexp {^DFF([HL])(QN?)x\d+_ASAP7_75t_(L|R|SL)$} $master_name -> edge output flavour] } {
    continue
  }

  # Keep the nets, then rebuild the flop as a scan flop of the same edge and flavour
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster SDF${edge}x1_ASAP7_75t_$flavour]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net

  # SDFH has only QN, so a flop with Q gets an inverter
  if { $output eq "QN" } {
    [$scan_inst findITerm QN] connect $output_net
  } else {
    set inverted_net [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavour] "${name}_q"]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
  }
  incr swapped
}

# Every synchronizer stage named by synthesis must be found
dict for {plain_name found} $plain_names {
  if { !$found } {
    error "synchronizer flop $plain_name is not in the netlist"
  }
}

puts "Scan flops: $swapped ($inverted with an output inverter), plain synchronizer flops: $kept"
write_db $build_dir/2_scan.odb
