# Clocks only, with one name that matches nothing
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 999.7 [get_ports rx_clk$lane]
}

# The block has no fifth lane
set_max_delay 600 -from [get_cells u_lane4.write_gray_reg*] -ignore_clock_latency
