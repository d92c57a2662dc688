# Routing ECO

source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage $out/7_route.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]

# Read the nets at the router's remaining markers
proc marker_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  # Read the names as words, not as a Tcl list, since they keep the escaped brackets of the
  # database's names
  foreach {- sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        dict set nets $name 1
      }
    }
  }
  return [dict keys $nets]
}
set nets [marker_nets $out/7_route.drc.rpt]
file copy -force $out/7_route.drc.rpt $out/7_2_eco.drc.rpt
puts "STAGE $level eco nets [llength $nets] at the router's markers"

# Reroute those nets alone, up to eco_rounds times while markers remain. The nets keep the guides
# of the routing stage. After an incremental global route the detailed router retraced the whole
# partition and raised 687 new markers in its first iteration (first ECO trial), so the global
# router is left out.
for {set round 1} {[llength $nets] && $round <= $eco_rounds} {incr round} {
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "marker net $name not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $out/7_2_eco.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set nets [marker_nets $out/7_2_eco.drc.rpt]
  puts "STAGE $level eco round $round leaves [llength $nets] nets at markers"
}

set markers [llength [lsearch -all [split [read [set channel [open $out/7_2_eco.drc.rpt]]][close $channel] \n] {violation type:*}]]
puts "STAGE $level eco drc $markers"
write_db $out/7_2_eco.odb
