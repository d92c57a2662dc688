# sgu_top settings

set top sgu_top
set black_boxes {rx_port {QUEUE_DEPTH}}
set sdc_file constraints/sgu_top.sdc
set partition_views build/rx_port/views
set macro_views [dict create \
  lef [concat $macro_lefs [list $partition_views/rx_port.lef]] \
  slow [concat $macro_libs [list $partition_views/rx_port_ss.lib]] \
  typical [concat $macro_libs [list $partition_views/rx_port_tt.lib]] \
  fast [concat $macro_libs [list $partition_views/rx_port_ff.lib]]]

# Synthesis
set clock_period 1000

# Scan chains of the top flops, by clock port
# The partitions carry chains 2 to 9.
set scan_chains {core_clk 0 cfg_clk 1}

# Floorplan, west to east: lane buffer column, partition column, write channel, bank block,
# time-difference SRAMs, read region
set utilization 0.52
set aspect 1.5
set core_margin 1.08
set lane_column 2.16
set lane_buffer BUFx2_ASAP7_75t_L
set partition_channel 8.0
set write_channel 12.0
set bank_gap 2.0
set difference_gap 8.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing layers. M1 carries only cell pins and rails.
set min_layer M2
set max_layer M7
# Clocks route on M2 to M7 like signals. Run 14 tried this against a pin access error that came
# from the partitions' positions off the tracks, and run 16 kept it.
set min_clock_layer M2

# Power grid with M1 and M2 rails, and straps on M5, M6 and M7
# The M7 straps are the supply pins. The partitions join at their M5 pins, and the SRAMs at their
# M4 pins through M5 straps.
set grid_pin_layer M7
# Run 36 dropped 2.84% at the time-difference SRAMs against the 2% share of the top (sign-off run
# 41). M6 straps every 1.8 um and M7 straps every 5.4 um took the drop on run 36's layout to 1.41%
# (VDD) and 1.32% (VSS) in a probe that built its grid again and solved it at the same feed points.
# M6 and M7 carry under a tenth of the signal wire.
set grid_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 1.8 offset 0.513}
  M7 {width 0.544 spacing 0.096 pitch 5.4 offset 2.0}
}
set grid_connections {{M1 M2} {M2 M5} {M5 M6} {M6 M7 -cut_pitch 0.078}}
# Add M5 straps every 1.08 um over the SRAMs
# Because the SRAMs are 6 and 8 um wide, the core M5 straps cross each of their M4 supply bars
# only once or twice. Fed at the points of the chip grid, the drop reached 4.1% at the
# time-difference SRAMs and 2.0% at the banks (sign-off run 29).
set grid_macros {
  partitions {cells rx_port halo {1.0 1.0 1.0 1.0} options {} connections {{M5 M6}}}
  srams {cells {fakeram7_256x32 fakeram_32x46} halo {0.5 0.5 0.5 0.5} options {}
    straps {M5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}} connections {{M4 M5} {M5 M6}}}
}
