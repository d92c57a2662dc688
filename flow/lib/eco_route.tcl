# Functional ECO: routing of the new and changed nets

source flow/lib/common.tcl
source flow/lib/eco_routing.tcl
source flow/$level/eco1.tcl
set ::clock_tree_built 1

# Route the named nets on a routed block with the stored guides of all other nets, and return the
# nets at the markers left and the other nets whose wires the router changed
# The named nets lose their wires and guides, the global router routes the nets without a wire
# (those alone), and the detailed router works from the guides of every net with the other wires
# in place, so it checks every rule against them and may move a neighbour to clear a marker.
# Two other forms failed on the partition trials. With the other nets held as special wiring, the
# router checks no corner spacing or end-of-line rule against them: the check found 77 such
# markers after the first route and 83 after a round at them (trial 75e), as the routing ECO of
# release 1.0 found on the top of run 49. Read from the DEF, with no stored guides, the router
# rerouted the regular nets near the ECO without guides and kept 368 markers after five iterations
# (trial 78r).
proc route_stored {nets report tag} {
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name to route not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  set before [dict create]
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $nets} continue
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "net [$net getName] has no wire and is not one to route"
      }
      continue
    }
    if {![llength [$net getGuides]]} {
      incr unguided
    }
    dict set before [$net getName] [wire_signature [$net getWire]]
  }
  if {$unguided} {
    error "$unguided routed nets have no stored guide"
  }
  puts "STAGE $::level $tag routes [llength $nets] nets beside [dict size $before] routed ones"
  global_route -verbose
  foreach name $nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      error "the global router gave net $name no guide"
    }
  }
  detailed_route -output_drc $report -droute_end_iter $::route_end_iteration -verbose 1
  foreach name $nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      error "net $name has no wire after routing"
    }
  }
  set moved {}
  dict for {name signature} $before {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      error "the router removed the wire of net $name"
    }
    if {[wire_signature [$net getWire]] ne $signature} {
      lappend moved $name
    }
  }
  set left [marker_nets $report]
  puts "STAGE $::level $tag leaves [marker_count $report] markers on [llength $left] nets; the router changed [llength $moved] other nets"
  return [list $left $moved]
}

# The shapes of a wire, as a string to compare
proc wire_signature {wire} {
  set shapes {}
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
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return [join [lsort $shapes] ,]
}


# Check the rerouted nets against all others in a session of their own, as sign-off reads them
# A check in the routing session found no marker where sign-off found 68 on the partition trial
# (75e).
if {[info exists ::env(ECO_CHECK)]} {
  open_stage $out/9_2_route.odb
  set channel [open $out/9_2_route.nets]
  set nets [split [string trim [read $channel]] \n]
  close $channel
  set found [check_rerouted $nets $out/9_2_route.drc.rpt "eco1 route"]
  exit
}

# Route the nets of a list in a session of its own, from a routed database, and write the block
if {[info exists ::env(ECO_ROUTE_FROM)]} {
  open_stage $::env(ECO_ROUTE_FROM)
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set channel [open $::env(ECO_ROUTE_LIST)]
  set nets [split [string trim [read $channel]] \n]
  close $channel
  lassign [route_stored $nets $out/9_2_route.drc.rpt $::env(ECO_TAG)] left moved
  write_db $out/9_2_route.odb
  write_def $out/9_2_route.def
  set channel [open $out/9_2_route.moved w]
  puts $channel [join $moved \n]
  close $channel
  exit
}

# Route a list of nets in a child session from a database, and return the nets routed
# Where the router stops on a pin without an access point (DRT-1231), the pin's net loses its wire
# too and the route starts again, up to eco_access_tries times. Such a net is one that the ECO did
# not touch: on the partition trial (78r) the router stopped so at the scan enable of a register
# 5 um and more from the nearest new cell, late in its first iteration. The child's log is kept
# for each try.
proc route_child {database nets tag} {
  set block [ord::get_db_block]
  for {set try 1} {1} {incr try} {
    set list $::out/9_2_route.list
    set channel [open $list w]
    puts $channel [join $nets \n]
    close $channel
    set log $::out/9_2_route.[string map {" " _} $tag].try$try.log
    set ::env(ECO_ROUTE_FROM) $database
    set ::env(ECO_ROUTE_LIST) $list
    set ::env(ECO_TAG) $tag
    set failed [catch {exec openroad -no_init -no_splash -exit flow/lib/eco_route.tcl > $log 2>@1} message]
    unset ::env(ECO_ROUTE_FROM) ::env(ECO_ROUTE_LIST) ::env(ECO_TAG)
    set channel [open $log]
    set text [read $channel]
    close $channel
    foreach line [regexp -all -inline -line {^(STAGE|\[ERROR).*$} $text] {
      puts $line
    }
    if {!$failed} {
      break
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "the route of $tag failed (see $log): $message"
    }
    if {$try >= $::eco_access_tries} {
      error "the route of $tag still stops on a pin without an access point after $try tries (see $log)"
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "cell of pin $pin not found"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getName] in $nets} {
      error "pin $pin has no access point and no net that the route could free"
    }
    puts "STAGE $::level $tag stopped on pin $pin without an access point; net [$net getName] is routed again too"
    lappend nets [$net getName]
  }
  set channel [open $::out/9_2_route.moved]
  set moved [split [string trim [read $channel]] \n]
  close $channel
  return [lsort -unique [concat $nets $moved]]
}

# Read the patched block
open_stage $out/9_1_patch.odb
set block [ord::get_db_block]

# Read the ECO's nets
set channel [open $out/9_1_patch.nets]
set nets [split [string trim [read $channel]] \n]
close $channel

# Add the nets whose wires cross a new cell on the pin layers, since their wires there would cover
# the cell's pins. The new cells are binned on a grid of bin_size um to keep the search short.
set prefix $::env(ECO_PREFIX)
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($eco_bin_size * $dbu)}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {![string match ${prefix}_* [$inst getName]]} continue
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      dict lappend bins "$i,$j" $cell
    }
  }
}
set crossing {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $nets} continue
  set found 0
  $paths begin [$net getWire]
  while {!$found && [$paths getNextPath $path]} {
    while {!$found && [$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $eco_pin_layers} continue
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set i [expr {$x1 / $bin}]} {!$found && $i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {!$found && $j <= $y2 / $bin} {incr j} {
          if {![dict exists $bins "$i,$j"]} continue
          foreach cell [dict get $bins "$i,$j"] {
            lassign $cell u1 v1 u2 v2
            if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
              set found 1
              break
            }
          }
        }
      }
    }
  }
  if {$found} {
    lappend crossing [$net getName]
  }
}
puts "ECO nets crossing new cells [llength $crossing]"
set nets [concat $nets $crossing]

# Route the ECO's nets. The list of rerouted nets holds the ECO's, those that cross new cells,
# those freed at pins without access and those whose wires the router changed.
set rerouted [route_child $out/9_1_patch.odb $nets "eco1 route"]
set channel [open $out/9_2_route.nets w]
puts $channel [join $rerouted \n]
close $channel

# Check, and reroute the nets at the markers while any are left, up to eco_route_rounds times
for {set round 1} {1} {incr round} {
  set ::env(ECO_CHECK) 1
  exec openroad -no_init -no_splash -exit flow/lib/eco_route.tcl >@ stdout 2>@ stderr
  unset ::env(ECO_CHECK)
  set markers [marker_count $out/9_2_route.drc.rpt]
  puts "STAGE $level eco1 route drc $markers after round $round"
  if {!$markers || $round > $eco_route_rounds} break
  set nets [marker_nets $out/9_2_route.drc.rpt]
  puts "STAGE $level eco1 round [expr {$round + 1}] reroutes [llength $nets] nets at the markers"
  file copy -force $out/9_2_route.odb $out/9_2_route.round$round.odb
  set rerouted [lsort -unique [concat $rerouted [route_child $out/9_2_route.round$round.odb $nets "eco1 round [expr {$round + 1}]"]]]
  set channel [open $out/9_2_route.nets w]
  puts $channel [join $rerouted \n]
  close $channel
}
if {$markers} {
  file rename -force $out/9_2_route.odb $out/9_2_route.failed.odb
  error "the ECO's route leaves $markers markers (see $out/9_2_route.drc.rpt)"
}
puts "STAGE $level eco1 route rerouted [llength $rerouted] nets"
