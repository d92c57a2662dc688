# sgu_top timing constraints (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$mode eq "shift"} {
  set period 10000
  set cfg_period 10000
} else {
  set period 1000
  set cfg_period 8000
}
create_clock -name core_clk -period $period [get_ports core_clk]
for {set port 0} {$port < 4} {incr port} {
  create_clock -name rx_clk$port -period $period [get_ports rx_clk$port]
}
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk rx_clk*}]
set_clock_uncertainty -setup 240 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation, doubled on the SRAMs, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_32x46}]

# Scan enable and test mode are held at 0 in func and at 1 in shift, where every flop shifts and
# the reset synchronizers are bypassed.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Lanes of each port, valid from 150 ps before to 150 ps after each rx_clk edge at the pins
for {set port 0} {$port < 4} {incr port} {
  set lanes [get_ports [list "rx_data$port\[*\]" rx_frame$port]]
  set_input_delay -clock rx_clk$port -min 150 $lanes
  set_input_delay -clock rx_clk$port -max 350 $lanes
  set_input_delay -clock rx_clk$port -clock_fall -min 150 -add_delay $lanes
  set_input_delay -clock rx_clk$port -clock_fall -max 350 -add_delay $lanes
}

# Decoder links
set_output_delay {*}$core -min 0 [get_ports {dec_valid* dec_data*}]
set_output_delay {*}$core -max 400 [get_ports {dec_valid* dec_data*}]
set_input_delay {*}$core -min 0 [get_ports {dec_ready*}]
set_input_delay {*}$core -max 400 [get_ports {dec_ready*}]

# Round strobe
set_input_delay {*}$core -min 0 [get_ports round_strobe]
set_input_delay {*}$core -max 500 [get_ports round_strobe]

# Register port
set_input_delay {*}$cfg -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg -min 0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg -max 3600 [get_ports {reg_ack reg_rdata[*]}]

# Scan chains
# Chain 0 runs on core_clk, chain 1 on cfg_clk, and chains 2 + 2N and 3 + 2N on core_clk and
# rx_clkN of port N. In shift each side of a chain port has 4 ns of the 10 ns period.
if {$mode eq "shift"} {
  set scan_budget 4000
  set scan_out_budget 4000
} else {
  set scan_budget 500
  set scan_out_budget 300
}

# Allow 300 ps outside for a scan output in func
# The chains hold still in func and no scan output is sampled, so an output only has to settle
# within the cycle. This leaves 700 ps for the 250 um run from the northern partitions to the
# south edge.

# Let a scan input arrive 50 ps before the mean clock arrival
# The chip clock tree may clock the launching flop of the tester that much ahead of the flops of
# the block.

# Count the rx_clk chain inputs from the falling edge at the rx_clkN pin
# The chains start on falling-edge flops. The pin is the reference of the lanes too, because the
# chip tree does not balance a forwarded clock against the partition insertion. Only partition
# registers take rx_clkN, and a mean arrival would therefore move from the pin in the top view to
# those registers when both levels are timed flat.
set scan_hold_budget -50
set scan_clocks {0 core_clk 1 cfg_clk 2 core_clk 3 rx_clk0 4 core_clk 5 rx_clk1 6 core_clk 7 rx_clk2 8 core_clk 9 rx_clk3}
foreach {chain clock} $scan_clocks {
  set outside [at_mean_arrival $clock]
  if {[string match rx_clk* $clock]} {
    set input_clock [list -clock $clock -clock_fall]
  } else {
    set input_clock $outside
  }
  set_input_delay {*}$input_clock -min $scan_hold_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$input_clock -max $scan_budget [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -max $scan_out_budget [get_ports "scan_out\[$chain\]"]
}

# Resets
# Resets assert asynchronously and may fall at any time. In func each reset is timed from its port
# on the clock of its synchronizer, counted from the clock pin, and bounded to one period. The
# synchronizer absorbs the arrival time. The hold check is dropped, because the first stage of a
# synchronizer takes an input with no timing relation to its clock, and the second stage is the
# only load of that stage (reset_sync, checked by the crossings check of sign-off). Counted from
# the mean clock arrival, the bound lost the insertion of the whole tree in flat timing of both
# levels, where the partition model credits the insertion inside the partition. Run 43 missed by
# 11.2 ps there at the u_port3 synchronizer, on a path of about 450 ps.
# In shift the synchronizers are bypassed and each reset pin reaches the reset logic of the
# registers directly. It is therefore timed as a scan input from the mean clock arrival, with 4 ns
# of the period outside, and keeps its hold check.
set resets {core_rst_n core_clk cfg_rst_n cfg_clk rx_rst_n0 rx_clk0 rx_rst_n1 rx_clk1 rx_rst_n2 rx_clk2 rx_rst_n3 rx_clk3}
foreach {reset clock} $resets {
  if {$mode eq "shift"} {
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $reset]
    set_input_delay {*}[at_mean_arrival $clock] -max 4000 [get_ports $reset]
  } else {
    set_input_delay -clock $clock -min 0 [get_ports $reset]
    set_input_delay -clock $clock -max 0 [get_ports $reset]
  }
}
if {$mode ne "shift"} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n rx_rst_n*}]
  set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n rx_rst_n*}]
}

# core_clk and cfg_clk are asynchronous. The request and acknowledge of the register port cross
# through synchronizers, and its address and data are held by the handshake while they are
# sampled. Bound each crossing to one core period and drop its hold check. The rx_clk crossings
# lie inside the partitions.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
