# Filler and views

source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage $out/7_route.odb
set block [ord::get_db_block]

# Fill the rows and connect the fillers' supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the database, its DEF and its netlist ahead of extraction, which drops the router's patches
write_db $out/8_final.odb
write_def $out/8_final.def
write_verilog $out/8_final.v

# Time the routed block on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/8_final.spef
report_clocks final
report_stage final
if {[file exists flow/$level/lanes.tcl]} {
  source flow/$level/lanes.tcl
  set capture_flops [lane_capture_flops]
  report_lanes final
}

# Save the reports
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $out/8_final.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $out/8_final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/8_final.electrical.rpt
