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

# Power grid
# The M5 straps are the supply pins, and an M4 and M5 ring in the core margin joins them. Keep
# M4 to the ring, because M4 straps across the rows would cut each rail within about 0.6 um of
# them off from M5 (PDN-0179).
set grid_pin_layer M5
set grid_ring {layers {M4 M5} widths {0.12 0.12} spacings {0.072 0.072} core_offset 0.084}
set grid_straps {M5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}}
set grid_connections {{M1 M2} {M2 M5} {M4 M5}}
