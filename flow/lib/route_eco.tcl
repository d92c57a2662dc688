# Routing ECO

source flow/lib/common.tcl
source flow/lib/eco_routing.tcl
set ::clock_tree_built 1
# The routed block comes from detailed routing, or from the timing ECO where the level has one,
# with the router's report beside it
set input $::env(ECO_INPUT)
open_stage $input
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Reroute the nets at the router's remaining markers, up to eco_rounds times while markers remain.
# The pin access of the routed block still holds, since no cell moved.
set report [file rootname $input].drc.rpt
set nets [marker_nets $report]
file copy -force $report $out/7_2_eco.drc.rpt
puts "STAGE $level eco nets [llength $nets] at the router's markers"
set block [ord::get_db_block]
for {set round 1} {[llength $nets] && $round <= $eco_rounds} {incr round} {
  # Leave clock nets out after the first round where a signal net shares their markers
  # Rerouting a clock net in the second round stopped the router with DRT-0053 (run 43).
  if {$round > 1} {
    set signals [lmap name $nets {
      expr {[[$block findNet $name] getSigType] eq "CLOCK" ? [continue] : $name}
    }]
    if {[llength $signals]} {
      set nets $signals
    }
  }
  set nets [reroute_nets $nets $out/7_2_eco.drc.rpt "eco round $round" -no_pin_access]
}

puts "STAGE $level eco drc [marker_count $out/7_2_eco.drc.rpt]"
write_db $out/7_2_eco.odb
