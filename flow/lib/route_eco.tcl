# Routing ECO

source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage $out/7_route.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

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

# Hold a routed net as fixed special wiring, with its own wire detached. The detailed router
# routes every regular net again from its guides and deletes the wires of special nets, so the
# wire is kept off the net until the router is done.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $net clearGuides
  $net setSpecial
  $wire detach
  return $wire
}

# Give a held net its wire back
proc release_net {net wire} {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

set nets [marker_nets $out/7_route.drc.rpt]
file copy -force $out/7_route.drc.rpt $out/7_2_eco.drc.rpt
puts "STAGE $level eco nets [llength $nets] at the router's markers"

# Reroute the marker nets alone, up to eco_rounds times while markers remain. Every other net is
# held, so the global router gives guides to the marker nets alone and the detailed router works
# only where they run. Without the hold the detailed router retraced the whole partition and
# raised 773 new markers in its first iteration (first ECO trial).
for {set round 1} {[llength $nets] && $round <= $eco_rounds} {incr round} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getName] in $nets} {
      odb::dbWire_destroy [$net getWire]
      continue
    }
    set wire [hold_net $net]
    dict set held $net [list $wire [$wire count]]
  }
  foreach name $nets {
    if {[$block findNet $name] eq "NULL"} {
      error "marker net $name not found"
    }
  }
  puts "STAGE $level eco round $round reroutes [llength $nets] nets and holds [dict size $held]"

  global_route -verbose
  detailed_route -no_pin_access -output_drc $out/7_2_eco.drc.rpt -droute_end_iter $route_end_iteration -verbose 1

  # Release the held nets and check that their wires came back unchanged
  set changed 0
  dict for {net entry} $held {
    lassign $entry wire count
    if {[$net getWire] ne "NULL"} {
      error "the router wrote a wire on held net [$net getName]"
    }
    release_net $net $wire
    if {[[$net getWire] count] != $count} {
      incr changed
    }
  }
  if {$changed} {
    error "$changed held nets came back with other wires"
  }
  foreach name $nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "marker net $name has no wire after rerouting"
    }
  }
  set nets [marker_nets $out/7_2_eco.drc.rpt]
  puts "STAGE $level eco round $round leaves [llength $nets] nets at markers"
}

set markers [llength [lsearch -all [split [read [set channel [open $out/7_2_eco.drc.rpt]]][close $channel] \n] {violation type:*}]]
puts "STAGE $level eco drc $markers"
write_db $out/7_2_eco.odb
