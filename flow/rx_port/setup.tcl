# rx_port settings

set top rx_port
set black_boxes {}
set sdc_file constraints/rx_port.sdc
set macro_views {lef {} slow {} typical {} fast {}}

# Synthesis
set clock_period 1000

# Scan chains by clock port
set scan_chains {core_clk 0 rx_clk 1}

# Floorplan
set utilization 0.58
set aspect 1.5
set core_margin 1.08
set lane_pitch 0.576
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing layers. M1 carries only cell pins and rails.
set min_layer M2
set max_layer M5
set min_clock_layer M4

# Power grid: M1 and M2 rails, M5 straps as supply pins, joined by an M4 and M5 ring in the core
# margin. M4 straps across the rows cut every rail within about 0.6 um of them off from M5
# (PDN-0179), so M4 carries only the ring.
set grid_pin_layer M5
set grid_ring {layers {M4 M5} widths {0.12 0.12} spacings {0.072 0.072} core_offset 0.084}
set grid_straps {M5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}}
set grid_connections {{M1 M2} {M2 M5} {M4 M5}}

# Placement
set place_density 0.72
set unbuffered_ports {rx_data[*] rx_frame}

# Clock tree and repair after it
set constant_ports {scan_en test_mode}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set setup_margin 5
set hold_margin 5

# Hold repair may use the kit's delay cells, which the platform keeps from mapping. The scan
# paths between neighbouring flops need about 2,800 buffers at both corners, over the tool's
# default share of 20%.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# Routing
set route_adjustment 0.15
set route_slack_floor -20
# Fillers and decaps of every threshold flavour, since the legalizer fills each flavour's implant
# with its own (DPL-0050)
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Detailed routing stops after its second iteration (the router counts from 0) and leaves its
# markers for sign-off. Run 12 took 28 minutes for the first and 37 for each of the next two, which
# left 2,132 markers.
set route_iterations 1
