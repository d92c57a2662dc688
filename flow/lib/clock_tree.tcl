# Clock tree

source flow/lib/common.tcl
source flow/lib/netlist.tcl
open_stage $out/5_place.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the tree is routed. The figure of the platform is over twice
# its resistance and would overbuild the tree.
set_wire_rc -clock -layer M5

# Hand-built clock structure of the level, and the nets left to the tree tool
source flow/$level/clock.tcl
join_regions
legalize
# Build the trees
clock_tree_synthesis -clk_nets [join $clock_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable {*}$clock_tree_options
if {[info procs after_clock_tree] ne ""} {
  after_clock_tree
}
global_connect
join_regions
legalize
# Stitch the chains again leaf by leaf. A scan link between flops on one leaf has about 10 ps of
# hold slack at FF, while one between leaves needs a hold buffer about half the time.
stitch_scan_chains leaf

# Read the constraints again now that the port budgets can follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clocks tree
report_stage tree

# Size the lanes' delay lines to the spine
if {[file exists flow/$level/lanes.tcl]} {
  source flow/$level/lanes.tcl
  size_lanes
  report_lanes tree
}

write_db $out/6_1_tree.odb

# Buffer the scan enable and test mode nets. Repair skips a net held by case analysis, which
# left scan_en with one driver for 5,757 pins and stalled global routing.
estimate_parasitics -placement
unset_case_analysis [get_ports $constant_ports]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports $constant_ports]

# Repair setup at the slow corner, then hold at both
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
global_connect
join_regions
legalize
check_placement -verbose
estimate_parasitics -placement
report_clocks cts
report_stage cts
if {[file exists flow/$level/lanes.tcl]} {
  report_lanes cts
}

# Save the stage and its reports
write_db $out/6_cts.odb
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $out/6_cts.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $out/6_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_cts.electrical.rpt
