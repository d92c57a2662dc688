# rx_port timing constraints (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name rx_clk -period $period [get_ports rx_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable and test mode are held at 0 in func and at 1 in shift, where every flop shifts and
# the reset synchronizers are bypassed.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_clk]

# Lanes, valid from 150 ps before to 150 ps after each rx_clk edge at the pins
set lanes [get_ports {rx_data[*] rx_frame}]
set_input_delay -clock rx_clk -min 150 $lanes
set_input_delay -clock rx_clk -max 350 $lanes
set_input_delay -clock rx_clk -clock_fall -min 150 -add_delay $lanes
set_input_delay -clock rx_clk -clock_fall -max 350 -add_delay $lanes

# Write queue. The grant comes from the top's grant flop, and the popped record goes through the
# top's crossbar to the SRAM pins.
set_input_delay {*}$core -min 0 [get_ports {wq_grant[*]}]
set_input_delay {*}$core -max 300 [get_ports {wq_grant[*]}]
set_output_delay {*}$core -min 0 [get_ports {wq_valid wq_bank[*] wq_data[*]}]
set_output_delay {*}$core -max 750 [get_ports {wq_valid wq_bank[*] wq_data[*]}]

# Requests and events
set_output_delay {*}$core -min 0 [get_ports {wq_req[*] ev_*}]
set_output_delay {*}$core -max 500 [get_ports {wq_req[*] ev_*}]

# Scan chains
# Chain 0 runs on core_clk and chain 1 on rx_clk. In shift each side of a chain port has 4 ns of
# the 10 ns period. Count the chain 1 input from the falling edge, because the chain starts on
# the falling-edge flops.
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 500
}

# Let a scan input arrive 50 ps before the mean clock arrival
# The core_clk skew of up to 100 ps through the hierarchy can clock the launching flop of the top
# that much before the flops of the partition, less about 50 ps of clock-to-output and wire. At
# the top an rx chain starts straight from its port.
set scan_hold_budget -50
set_input_delay {*}$core -min $scan_hold_budget [get_ports {scan_in[0]}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[0]}]
set_input_delay {*}$rx -clock_fall -min $scan_hold_budget [get_ports {scan_in[1]}]
set_input_delay {*}$rx -clock_fall -max $scan_budget [get_ports {scan_in[1]}]
set_output_delay {*}$rx -min 0 [get_ports {scan_out[1]}]
set_output_delay {*}$rx -max $scan_budget [get_ports {scan_out[1]}]

# Resets assert asynchronously. Each is timed from its port on the clock of its synchronizer and
# bounded to one period, which leaves the synchronizer to absorb the arrival time.
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$core -max 0 [get_ports core_rst_n]
set_input_delay {*}$rx -min 0 [get_ports rx_rst_n]
set_input_delay {*}$rx -max 0 [get_ports rx_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]

# rx_clk and core_clk are asynchronous. The FIFO pointers cross in Gray code through
# synchronizers, the FIFO storage is read only behind a synchronized pointer, and the events
# cross as two-bit Gray counts. Bound each crossing to one period and drop its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Hold every bit of a Gray bundle (both FIFO pointers and the event counts) to half a period, so
# that its bits reach their first stages within one period of each other even with both clocks'
# skew. A bundle whose bits arrive a period apart can be sampled as a value that it never held.
set_max_delay 500 -ignore_clock_latency -to [get_pins {u_fifo_write.g_read_sync[*].u_sync.stage[0]_reg/D
  u_fifo_read.g_publish_sync[*].u_sync.stage[0]_reg/D u_events.g_sync[*].u_sync.stage[0]_reg/D}]
