# Timing ECO on the routed block: hold buffers where the extracted block misses hold, with the nets
# that they touch routed again while every other net keeps its wires

source flow/lib/common.tcl
source flow/lib/eco_routing.tcl
set ::clock_tree_built 1
set input $out/7_2_eco.odb
set spef $out/7_2_timing.in.spef

# A child session extracts the routed block, since extraction changes the database it runs on and
# drops the router's patches
if {[info exists ::env(ECO_EXTRACT)]} {
  open_stage $input
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}
set ::env(ECO_EXTRACT) 1
exec openroad -no_init -no_splash -exit flow/lib/timing_eco.tcl >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT)

open_stage $input
read_spef $spef
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
report_stage timing_start
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_wns >= $eco_hold_margin} {
  puts [format "STAGE %s timing eco: hold %.1f ps meets the %.1f ps margin, nothing to repair" $level $hold_wns \
    $eco_hold_margin]
  write_db $out/7_2_timing.odb
  exit
}

# Repair hold on the extracted wires, with the setup margin of the flow kept, then legalize the new
# buffers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
join_regions
legalize

# Route again every net on a new cell, a moved cell or a resized cell
set nets [dict create]
set new 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr moved
  } else {
    incr new
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
}
set nets [dict keys $nets]
puts "STAGE $level timing eco: $new new cells, $moved moved or resized, [llength $nets] nets to route"

if {![llength $nets]} {
  error [format "hold misses by %.1f ps and the repair changed no cell" $hold_wns]
}

# The new and moved cells need their pin access, so the detailed router computes it again
file delete -force $out/7_2_timing.drc.rpt
set round 1
set left [reroute_nets $nets $out/7_2_timing.drc.rpt "timing eco round $round" {}]
for {incr round} {[llength $left] && $round <= $eco_rounds} {incr round} {
  set left [reroute_nets $left $out/7_2_timing.drc.rpt "timing eco round $round" -no_pin_access]
}
puts "STAGE $level timing eco drc [marker_count $out/7_2_timing.drc.rpt]"
report_stage timing_eco
write_db $out/7_2_timing.odb
