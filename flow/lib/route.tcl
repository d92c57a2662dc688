# Routing

source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage $out/6_cts.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]
set db [ord::get_db]
if {[file exists flow/$level/lanes.tcl]} {
  source flow/$level/lanes.tcl
  set capture_flops [lane_capture_flops]
}

# Take the tree's non-default rule off the clock nets where the level routes them without it
if {!$clock_ndr} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# Route globally. The router stops on overflow that it cannot clear.
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $out/7_1_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_clocks groute
report_stage groute

# Repair slew, setup and hold on the routed wires, and route the changed nets again
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
global_connect
join_regions
legalize
global_route -end_incremental -congestion_report_file $out/7_1_groute.congestion.rpt
estimate_parasitics -global_routing
report_clocks grepair
report_stage grepair
if {[info exists capture_flops]} {
  report_lanes grepair
}
write_db $out/7_1_groute.odb

# Stop short of detailed routing while timing is still far from met
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_wns < $route_slack_floor || $hold_wns < $route_slack_floor} {
  error [format "global route leaves setup %.1f ps and hold %.1f ps, below %.1f ps" $setup_wns $hold_wns $route_slack_floor]
}

# Route in detail, up to the level's last iteration, and leave the remaining markers to the ECO
# stage
detailed_route -output_drc $out/7_route.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set markers [llength [lsearch -all [split [read [set channel [open $out/7_route.drc.rpt]]][close $channel] \n] {violation type:*}]]
puts "STAGE $level route drc $markers"
write_db $out/7_route.odb
