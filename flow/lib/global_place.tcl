# Global placement

source flow/lib/common.tcl
source flow/lib/netlist.tcl
open_stage $out/3_grid.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Buffer the ports, except those whose first cell must stay the one in the RTL
set_dont_touch [get_nets $unbuffered_ports]
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# Place, timing-driven
global_placement -timing_driven -routability_driven -density $place_density

# Placement steps of the level, where it has them
if {[file exists flow/$level/global_place.tcl]} {
  source flow/$level/global_place.tcl
}

# Connect the supplies of the buffers added since the grid
global_connect

# Restitch the scan chains in placement order
stitch_scan_chains location
estimate_parasitics -placement
report_stage global

write_db $out/4_global.odb
