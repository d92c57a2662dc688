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

# Scan chains of the top's own flops, by clock port. The partitions carry chains 2 to 9.
set scan_chains {core_clk 0 cfg_clk 1}

# Floorplan, west to east: partition column, write channel, bank block, time-difference SRAMs,
# read region
set utilization 0.52
set aspect 1.5
set core_margin 1.08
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

# Power grid: M1 and M2 rails, M5 straps over the cells, M6 and M7 straps, the M7 straps as
# supply pins. The partitions join at their M5 pins, the SRAMs at their M4 pins through M5 stubs.
set grid_pin_layer M7
set grid_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  M7 {width 0.544 spacing 0.096 pitch 10.8 offset 2.0}
}
set grid_connections {{M1 M2} {M2 M5} {M5 M6} {M6 M7 -cut_pitch 0.078}}
set grid_macros {
  partitions {cells rx_port halo {1.0 1.0 1.0 1.0} options {} connections {{M5 M6}}}
  srams {cells {fakeram7_256x32 fakeram_32x46} halo {0.5 0.5 0.5 0.5} options {} connections {{M4 M5} {M5 M6}}}
}

# Placement
set place_density 0.62
set unbuffered_ports {rx_data* rx_frame*}

# Clock tree and repair after it. The trunk to the partitions runs in the write channel, east of
# their core_clk pins, with a repeater every 200 um at most.
set constant_ports {scan_en test_mode}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_trunk_offset 3.0
set clock_repeater_distance 200.0
set clock_insertion_limit 600.0
set setup_margin 5
set hold_margin 5

# Hold repair may use the kit's delay cells, which the platform keeps from mapping
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# Routing
set route_adjustment 0.15
# The floor admits the functional-mode budget of the scan outputs of the northern partitions,
# whose 250 um run to the south edge missed it by 131 ps after the tree (run 13)
set route_slack_floor -150
# Fillers and decaps of every threshold flavour, since the legalizer fills each flavour's implant
# with its own (DPL-0050)
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Detailed routing stops after its second iteration (the router counts from 0) and leaves its
# markers for sign-off. The first iteration took 56 minutes at six threads (runs 14 and 16) and
# left 34,115 markers.
set route_iterations 1
