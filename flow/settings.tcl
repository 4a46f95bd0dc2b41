# Flow settings

# Design
set design_name sousaphone_hex

# Threads of each OpenROAD stage, fewer on a shared machine by THREADS
set thread_count [expr { [info exists ::env(THREADS)] ? $::env(THREADS) : 8 }]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours, the first gives flops, ties and buffers
set vt_flavours {L R SL}
set primary_vt L

proc vt_name { flavour } {
  return [expr { $flavour eq "SL" ? "SLVT" : "${flavour}VT" }]
}

proc std_liberty_files { corner } {
  global lib_dir vt_flavours
  set files {}
  foreach flavour $vt_flavours {
    set vt [vt_name $flavour]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return [lsort -unique $files]
}

# Memories
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
set macro_liberty_files [lmap master $macro_masters { format %s/%s.lib $lib_dir $master }]
set macro_lef_files [lmap master $macro_masters { format %s/%s.lef $lef_dir $master }]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set std_lef_files [lmap flavour $vt_flavours { format %s/asap7sc7p5t_28_%s_1x_220121a.lef $lef_dir $flavour }]

# Synthesis
set synth_period_ps 1000
set synth_driver_cell BUFx2_ASAP7_75t_$primary_vt
# Four BUFx2 inputs
set synth_load_ff 3.898
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
set tie_low_cell TIELOx1_ASAP7_75t_$primary_vt
set slvt_share_limit 0.25

# Leave repair some room under the limit
set slvt_share_target 0.22

# DFFHQx4 has no scan twin, and the xp and x1p sizes crowd the pins
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# Units counted at synthesis, in the order of the data flow
set synth_units {
  hex_lane_rx hex_deskew hex_flit_check hex_unpack hex_tracker
  hex_shadow_bank hex_checker hex_generator hex_core_regs hex_log_fifo hex_ahb_regs
}

# Synchronizer stages stay plain flops
set plain_flop_modules {hex_sync hex_reset_sync}

# Scan
set scan_flop_cell SDFHx1
set scan_enable_port scan_en
set scan_port_buffer_cell BUFx4_ASAP7_75t_$primary_vt

# A longer scan link gets a buffer at its source, so that the functional net sees one pin and no wire
set scan_link_buffer_cell BUFx2_ASAP7_75t_$primary_vt
set scan_link_buffer_length 10.0

# Clock of each root mux, and of the chains in port order, the rest on core_clk
set scan_clock_muxes {
  u_rx_clock_mux0  rx_clk0
  u_rx_clock_mux1  rx_clk1
  u_rx_clock_mux2  rx_clk2
  u_rx_clock_mux3  rx_clk3
  u_ahb_clock_mux  hclk
  u_core_clock_mux core_clk
}
set scan_chain_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}
set scan_shared_clock core_clk
set scan_length_tolerance 0.10

# Floorplan
set start_utilization 0.52
set utilization_tolerance 0.03
set core_aspect 4.0
# The core fixed at RTL freeze (commit 3e1e47a sized it at 52% and 4:1):
# 8,050 sites by 403 rows, a die of 436.860 x 110.970 um
set frozen_core {434.700 108.810}
set core_margin 1.08
set site_width 0.054
set row_height 0.27
set macro_halo 2.0
set channel_width 14.0
set south_strip 14.0

# Port register strips, half full, below the placement density, and the
# buffer on each output port
set port_strip_fill 0.50
set port_buffer_cell BUFx2_ASAP7_75t_$primary_vt

# Regions as fractions of the core width
set region_bounds {
  ahb    {0.00 0.05}
  bank0  {0.05 0.31}
  middle {0.31 0.69}
  bank1  {0.69 0.95}
  spare  {0.95 1.00}
}

# PHY lanes as fractions of the core width
set lane_centres {0.125 0.375 0.625 0.875}

# Pins
set pin_layer_north_south M5
set pin_pitch_lane 0.288
set pin_pitch_transmit 0.288
set pin_pitch_ahb 0.192
set pin_pitch_scan 0.288
set pin_pitch_clock 1.008

# Taps
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tap_distance 25

# Power grid, straps as width, spacing, pitch and offset
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {0.12 0.072 5.4 0.300}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.5 5.4 2.0}
set strap_m8 {1.6 1.6 8.0 6.0}
set strap_m9 {1.6 1.6 12.0 6.0}

# Dense M5 over the tracker and meta memories, which draw the most power
# for their size; their supply bars met only one M5 strap in each 5.4 um
set dense_grid_masters {fakeregfile_128x64 fakeram7_256x32}
set strap_m5_dense {0.12 0.072 1.08 0.300}

# Via cut pitches above M6
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Routing, with M8 and M9 left to power
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set top_signal_layer M7

# Signal wire estimate in kohm/um and fF/um, fitted by
# scripts/wire_correlation.tcl to the global route of the placed block
# (run place_3: wire capacitance 1.205 and wire delay 1.166 times the kit's
# figures over 69,974 nets, 1.002 and 1.003 after the fit)
set signal_wire_rc {0.033324 0.20879}

# Placement
set place_density 0.55
set cell_padding 0

# Stronger timing weights, or kept resizer changes, made the placer diverge
set timing_net_weight_max 1.3
set keep_resize_below_overflow 0

# Placement repair only; neither the kit nor the constraints limit fanout
set repair_max_fanout 48
