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

# The bounding box of a wire's shapes, in database units
proc wire_box {wire} {
  set box {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {$box eq ""} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [$shape xMin])}] [expr {min($y1, [$shape yMin])}] \
          [expr {max($x2, [$shape xMax])}] [expr {max($y2, [$shape yMax])}]]
      }
    }
  }
  if {$box eq ""} {
    error "wire without shapes"
  }
  return $box
}

# Check the rerouted nets against every other net, held ones included, and append the markers to
# the report
# The detailed router does not check corner spacing or end-of-line rules between the nets that it
# routes and held (special) wiring. On the top of run 49 the ECO ended with no router marker, and
# sign-off found 2 corner-spacing markers and 1 M3.S.6 marker between a rerouted net and two held
# nets. The check runs in a session whose nets are all regular again, once for each merged box
# around the rerouted wires, and keeps the markers between a rerouted net and another net, since
# the router checks each rerouted net alone and the rerouted nets among themselves. A single-net
# marker that the check reports there is an artifact of the box: on the top of run 49 a box of
# 20 um gave 26 of them on nets that sign-off found clean.
proc check_rerouted {nets report tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Keep the rerouted wires 1 um inside each box, away from the markers at its edges
  set margin [expr {1 * $dbu}]
  set boxes {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "rerouted net $name has no wire to check"
    }
    lassign [wire_box [$net getWire]] x1 y1 x2 y2
    lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
  # Merge overlapping boxes until none overlap
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set kept {}
      foreach other $result {
        lassign $other u1 v1 u2 v2
        if {$u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2} {
          set x1 [expr {min($x1, $u1)}]
          set y1 [expr {min($y1, $v1)}]
          set x2 [expr {max($x2, $u2)}]
          set y2 [expr {max($y2, $v2)}]
          set merged 1
        } else {
          lappend kept $other
        }
      }
      set result [concat $kept [list [list $x1 $y1 $x2 $y2]]]
    }
    set boxes $result
  }
  set found 0
  set output [open $report a]
  set index 0
  foreach box $boxes {
    set part [file rootname $report].box[incr index].rpt
    drt::check_drc -box $box -output_file $part
    set channel [open $part]
    set text [read $channel]
    close $channel
    file delete $part
    # Each marker is a line with its type, a line with its sources and a line with its box
    foreach {- marker sources} [regexp -all -inline -line {^(violation type:.*\n\s*srcs:([^\n]*)\n.*)$} $text] {
      set names {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
          lappend names $name
        }
      }
      set rerouted 0
      foreach name $names {
        if {$name in $nets} {
          set rerouted 1
        }
      }
      if {$rerouted && [llength $names] > 1} {
        puts $output $marker
        incr found
      }
    }
  }
  close $output
  puts "STAGE $::level $tag checks [llength $nets] rerouted nets in [llength $boxes] boxes: $found markers against other nets"
  return $found
}
