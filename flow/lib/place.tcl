# Placement

source flow/lib/common.tcl
open_stage $out/4_global.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]

# Keep repair off the fixed cells, which are the lanes' delay lines and capture flops
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# Repair slew, capacitance and fanout, then setup at the slow corner
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -skip_last_gasp
global_connect

# Legalize
join_regions
legalize
check_placement -verbose
estimate_parasitics -placement
report_stage place

# Save the stage, its reports and a picture
write_db $out/5_place.odb
write_def $out/5_place.def
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $out/5_place.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $out/5_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/5_place.electrical.rpt
report_cell_usage
