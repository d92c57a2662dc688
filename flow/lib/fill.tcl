# Filler and extraction

source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage $out/7_2_eco.odb
set block [ord::get_db_block]

# Drop the cell padding, since the fillers close the gaps that it kept for the router
set_placement_padding -global -right 0

# Fill the rows and connect the supplies of the fillers and of all cells held as dont-touch,
# because global_connect passes over held cells
filler_placement $fill_cells
set held_cells [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : ""}}] {}]
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
check_placement -verbose

# Rename cells that share a name with a net or end in a bracketed index
# Verilog and SPEF keep cells and nets in one namespace. A SPEF reader takes a bracketed name
# (the lane buffers of the top) for a bit of a cell array and leaves its pins without
# parasitics, which lost 128 lane nets in the first sign-off run on the top of run 36.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
  } elseif {[regexp {^(.*)\[(\d+)\]$} [$inst getName] -> base index]} {
    $inst rename "${base}_$index"
  }
}

# Save the database, its DEF and its netlist ahead of extraction, which drops the router's patches
write_db $out/7_3_fill.odb
write_def $out/7_3_fill.def
write_verilog $out/7_3_fill.v

# Time the routed block on extracted parasitics. The extraction goes to the database alone, so
# timing reads it back from the SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/7_3_fill.spef
read_corner_spef $out/7_3_fill.spef
report_clocks fill
report_stage fill

# Save the reports
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $out/7_3_fill.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $out/7_3_fill.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/7_3_fill.electrical.rpt
