# Clock-domain crossings and asynchronous inputs

# Reset inputs
set reset_stages [get_cells {*reset_sync.stage*_reg*}]

foreach reset_port {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3} {
  # The raw reset is asynchronous and only reset synchronizers sample it, so it gets the crossing bound
  set_max_delay -ignore_clock_latency 1000 -from [get_ports $reset_port] -to $reset_stages
  # The raw reset has no clock, so it has no hold check at the synchronizer
  set_false_path -hold -from [get_ports $reset_port] -to $reset_stages
}

# Lane elastic buffers
foreach lane {0 1 2 3} {
  set slice u_lane$lane

  set write_gray [get_cells "$slice.write_gray\[*"]
  set write_gray_stage [get_cells "$slice.u_write_gray_sync.stage1_reg*"]
  # The write pointer is Gray coded and crosses to core_clk through two flops, so each bit only needs its skew bound
  set_max_delay -ignore_clock_latency 600 -from $write_gray -to $write_gray_stage
  # The lane and core clocks have no fixed phase, and in shift the first stage is off the chains, so the pointer has no hold check
  set_false_path -hold -from $write_gray -to $write_gray_stage

  set read_gray [get_cells "$slice.read_gray\[*"]
  set read_gray_stage [get_cells "$slice.u_read_gray_sync.stage1_reg*"]
  # The read pointer is Gray coded and crosses to rx_clk through two flops, so each bit only needs its skew bound
  set_max_delay -ignore_clock_latency 600 -from $read_gray -to $read_gray_stage
  # The core and lane clocks have no fixed phase, and in shift the first stage is off the chains, so the pointer has no hold check
  set_false_path -hold -from $read_gray -to $read_gray_stage

  set entries [get_cells "$slice.g_entry*value*"]
  set read_side [get_cells "$slice.read_* u_deskew.*"]
  # Entries are read on core_clk only once the synchronized write pointer shows them written, so they hold still while read
  set_max_delay -ignore_clock_latency 1000 -from $entries -to $read_side
  # An entry never changes while it is read, and in shift the read side loads its scan input, so it has no hold check
  set_false_path -hold -from $entries -to $read_side

  set epoch [get_cells "$slice.read_epoch*"]
  set epoch_stage [get_cells "$slice.u_epoch_sync.stage1_reg*"]
  # The flush epoch is a toggle on core_clk that a two-flop synchronizer takes into rx_clk
  set_max_delay -ignore_clock_latency 1000 -from $epoch -to $epoch_stage
  # The core and lane clocks have no fixed phase, and in shift the first stage is off the chains, so the toggle has no hold check
  set_false_path -hold -from $epoch -to $epoch_stage

  set overflow [get_cells "$slice.write_overflow*"]
  set overflow_stage [get_cells "$slice.u_overflow_sync.stage1_reg*"]
  # The overflow flag stays set until the next flush and reaches core_clk through a two-flop synchronizer
  set_max_delay -ignore_clock_latency 1000 -from $overflow -to $overflow_stage
  # The lane and core clocks have no fixed phase, and in shift the first stage is off the chains, so the flag has no hold check
  set_false_path -hold -from $overflow -to $overflow_stage

  set write_up [get_cells "$slice.write_up*"]
  set write_up_stage [get_cells "$slice.u_write_up_sync.stage1_reg*"]
  # The write side's release flag is a level that reaches core_clk through a two-flop synchronizer
  set_max_delay -ignore_clock_latency 1000 -from $write_up -to $write_up_stage
  # The lane and core clocks have no fixed phase, and in shift the first stage is off the chains, so the flag has no hold check
  set_false_path -hold -from $write_up -to $write_up_stage
}

# Configuration, hclk to core_clk
set config_held [get_cells {u_ahb_regs.config_data*}]
set config_copy [get_cells {u_core_regs.cfg_*}]
# The held copy stays still from its toggle until the core has answered, and the core takes it only on the synchronized toggle
set_max_delay -ignore_clock_latency 1000 -from $config_held -to $config_copy
# The held copy never changes while the core takes it, and in shift the copy loads its scan input, so it has no hold check
set_false_path -hold -from $config_held -to $config_copy

# Handshake toggles and answers
set handshakes {
  u_ahb_regs.config_toggle u_core_regs.u_config_sync
  u_ahb_regs.snapshot_toggle u_core_regs.u_snapshot_sync
  u_ahb_regs.status_toggle u_core_regs.u_status_sync
  u_core_regs.config_seen u_ahb_regs.u_config_seen_sync
  u_core_regs.config_request u_ahb_regs.u_config_request_sync
  u_core_regs.snapshot_seen u_ahb_regs.u_snapshot_seen_sync
  u_core_regs.status_seen u_ahb_regs.u_status_seen_sync
}

foreach {source synchronizer} $handshakes {
  set handshake_source [get_cells "$source*"]
  set handshake_stage [get_cells "$synchronizer.stage1_reg*"]
  # Each toggle or answer is a level between requests and crosses through a two-flop synchronizer
  set_max_delay -ignore_clock_latency 1000 -from $handshake_source -to $handshake_stage
  # The core and AHB clocks have no fixed phase, and in shift the first stage is off the chains, so the handshake has no hold check
  set_false_path -hold -from $handshake_source -to $handshake_stage
}

# Counter snapshot and status, core_clk to hclk
set snapshot_bank [get_cells {u_core_regs.bank*}]
set read_register [get_cells {u_ahb_regs.hrdata*}]
# The snapshot bank is read on hclk only after its answer has crossed back, and it does not change until the next request
set_max_delay -ignore_clock_latency 1000 -from $snapshot_bank -to $read_register
# The bank never changes while it is read, and in shift the read register loads its scan input, so it has no hold check
set_false_path -hold -from $snapshot_bank -to $read_register

set status_word [get_cells {u_core_regs.status_word*}]
set status_sample [get_cells {u_ahb_regs.status_sample*}]
# The status word is sampled on hclk only after its answer has crossed back, and it does not change until the next request
set_max_delay -ignore_clock_latency 1000 -from $status_word -to $status_sample
# The status word never changes while it is sampled, and in shift the sample loads its scan input, so it has no hold check
set_false_path -hold -from $status_word -to $status_sample

# Error log FIFO
set log_write_gray_stage [get_cells {u_log_fifo.u_write_gray_sync.stage1_reg*}]
# The write pointer is Gray coded and crosses to hclk through two flops. Synthesis merges its top bit into the binary count, so the bus is named by its first stage.
set_max_delay -ignore_clock_latency 600 -to $log_write_gray_stage
# The core and AHB clocks have no fixed phase, and in shift the first stage is off the chains, so the pointer has no hold check
set_false_path -hold -to $log_write_gray_stage

set log_read_gray_stage [get_cells {u_log_fifo.u_read_gray_sync.stage1_reg*}]
# The read pointer is Gray coded and crosses to core_clk through two flops. Synthesis merges its top bit into the binary count, so the bus is named by its first stage.
set_max_delay -ignore_clock_latency 600 -to $log_read_gray_stage
# The AHB and core clocks have no fixed phase, and in shift the first stage is off the chains, so the pointer has no hold check
set_false_path -hold -to $log_read_gray_stage

set log_entries [get_cells {u_log_fifo.g_entry*value*}]
# Records are read on hclk only once the synchronized write pointer shows them written, so they hold still while read
set_max_delay -ignore_clock_latency 1000 -from $log_entries -to $read_register
# A record never changes while it is read, and in shift the read register loads its scan input, so it has no hold check
set_false_path -hold -from $log_entries -to $read_register

foreach flag {write_pending write_held read_pending read_held} {
  set flag_source [get_cells "u_log_fifo.$flag*"]
  set flag_stage [get_cells "u_log_fifo.u_${flag}_sync.stage1_reg*"]
  # The FIFO's reset handshake flags are levels that cross through two-flop synchronizers
  set_max_delay -ignore_clock_latency 1000 -from $flag_source -to $flag_stage
  # The core and AHB clocks have no fixed phase, and in shift the first stage is off the chains, so the flags have no hold check
  set_false_path -hold -from $flag_source -to $flag_stage
}
