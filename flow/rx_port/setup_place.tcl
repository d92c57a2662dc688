# rx_port placement and clock tree settings

# Global placement
# Set the density just above the cell share, to spread the cells over the whole core
# The cells fill 57.5% of the core before the tree. A density of 0.72 packed them into the middle
# of the core and left empty bands along the north and south edges, and the detailed router then
# needed 38 minutes for its first iteration (run 15).
set place_density 0.65
set unbuffered_ports {rx_data[*] rx_frame}

# One free site on the right of every cell, for the router's access to the M1 pins of abutting
# cells, where most of its end-of-line markers on M2 lay (run 15)
set cell_padding 1

# Repair
# Repair keeps 15% of slew and capacitance in hand, since extraction found 21 to 29 pins over
# the limit that the estimate had passed (sign-off run 20). A fanout limit splits the 59-load
# enable net that led them.
set repair_margin 15
set max_fanout 24

# Clock tree and repair after it
set constant_ports {scan_en test_mode}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_tree_options {}
set setup_margin 5
set hold_margin 5

# Hold repair may use the kit's delay cells, which the platform keeps from mapping. The scan
# paths between neighboring flops need about 2,800 buffers at both corners, over the tool's
# default share of 20%.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40
