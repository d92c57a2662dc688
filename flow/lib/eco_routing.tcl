# Routing of a few nets on a routed block, shared by the ECO stages

# Read the nets at the markers of a detailed-routing report, supplies left out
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

# Count the markers of a detailed-routing report
proc marker_count {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  return [llength [regexp -all -inline -line {^\s*violation type:} $text]]
}

# Hold a routed net as fixed special wiring, with its wire detached
# The wire is kept off the net until the router is done, because the detailed router routes all
# regular nets again from their guides and deletes the wires of special nets.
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

# Reroute the named nets with all other routed nets held, and return the nets at markers left
# The hold lets the global router give guides to these nets alone, and the detailed router (with
# router_options) then works only where they run. Without it the detailed router retraced the
# whole partition and raised 773 new markers in its first iteration (first ECO trial).
proc reroute_nets {nets report tag router_options} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getName] in $nets} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    if {[$net getWire] eq "NULL"} continue
    set wire [hold_net $net]
    dict set held $net [list $wire [$wire count]]
  }
  foreach name $nets {
    if {[$block findNet $name] eq "NULL"} {
      error "net $name to reroute not found"
    }
  }
  puts "STAGE $::level $tag reroutes [llength $nets] nets and holds [dict size $held]"

  global_route -verbose
  detailed_route -output_drc $report -droute_end_iter $::route_end_iteration -verbose 1 {*}$router_options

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
      error "net $name has no wire after rerouting"
    }
  }
  set left [marker_nets $report]
  puts "STAGE $::level $tag leaves [marker_count $report] markers on [llength $left] nets"
  return $left
}
