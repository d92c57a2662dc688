# sgu_top placement and clock tree settings

# Global placement
# Set the density well above the cell share, to spread the read logic over its region
# The top cells fill about a fifth of the core left free by the macros. A density of 0.62 packed
# the read logic into a blob in the middle of the read region, where all detailed-routing markers
# lay (run 18).
set place_density 0.40
# Box of each port's own write logic east of the bank block (global_place.tcl): utilization of
# its cells there, and the distance kept from the bank and time-difference SRAMs
set port_region_utilization 0.25
set port_region_halo 1.0
set unbuffered_ports {rx_data* rx_frame*}
set cell_padding 1

# Repair
# Repair keeps 15% of slew and capacitance in hand, since extraction found 54 pins over the limit
# at SS that the estimate had passed (sign-off run 24).
set repair_margin 15
set max_fanout 24

# Clock tree and repair after it. The trunk to the partitions runs in the write channel, east of
# their core_clk pins, with a repeater every 200 um at most.
set constant_ports {scan_en test_mode}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Give each sink the same number of buffers
# The top flops spread over 88 ps of insertion at SS after the tree, within branches whose means
# lay within 27 ps (run 18).
set clock_tree_options {-balance_levels}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_trunk_offset 3.0
set clock_repeater_distance 200.0
set clock_insertion_limit 600.0
set setup_margin 5
set hold_margin 5

# Hold repair may use the kit's delay cells, which the platform keeps from mapping
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40
