# Functional ECO: routing of the new and changed nets

source flow/lib/common.tcl
source flow/lib/eco_routing.tcl
source flow/$level/eco1.tcl
set ::clock_tree_built 1

# Read a block from its DEF, with the dont-touch marks that DEF does not carry, and set up routing
# On the routed database the router crashed while it wrote the access points of new cells beside
# those stored for the routed ones (signal 11 in dbITerm::setAccessPoint, run 36), and a reroute
# there with the stored access points stopped on a pin without one (trial 75e). Read from the
# DEF, the block gets every access point afresh.
proc open_def {definition} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs [dict get $::macro_views lef]] {
    read_lef $lef
  }
  read_def $definition
  source $::platform_dir/setRC.tcl
  read_sdc $::sdc_file
  set block [ord::get_db_block]
  set channel [open $::out/9_1_patch.held]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
      [$block findInst $name] setDoNotTouch 1
    }
  }
  close $channel
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::min_clock_layer-$::max_layer
  dict for {layer adjustment} $::route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Check the rerouted nets against the held ones in a session of their own
# The router checks neither corner spacing nor end-of-line rules against held wiring. A check in
# the routing session found no marker where sign-off found 68 on the partition trial (75e).
if {[info exists ::env(ECO_CHECK)]} {
  open_stage $out/9_2_route.odb
  set channel [open $out/9_2_route.nets]
  set nets [split [string trim [read $channel]] \n]
  close $channel
  set found [check_rerouted $nets $out/9_2_route.drc.rpt "eco1 route"]
  exit
}

# Reroute the nets at the markers, with all other nets held, in a session of its own
if {[info exists ::env(ECO_ROUND)]} {
  open_def $out/9_2_route.def
  set nets [marker_nets $out/9_2_route.drc.rpt]
  puts "STAGE $level eco1 round $::env(ECO_ROUND) reroutes [llength $nets] nets at the markers"
  reroute_nets $nets $out/9_2_route.drc.rpt "eco1 round $::env(ECO_ROUND)" {}
  write_db $out/9_2_route.odb
  write_def $out/9_2_route.def
  set channel [open $out/9_2_route.nets]
  set rerouted [split [string trim [read $channel]] \n]
  close $channel
  set channel [open $out/9_2_route.nets w]
  puts $channel [join [lsort -unique [concat $rerouted $nets]] \n]
  close $channel
  exit
}

# Read the patched block from its DEF
open_def $out/9_1_patch.def
set block [ord::get_db_block]

# Read the ECO's nets
set channel [open $out/9_1_patch.nets]
set nets [split [string trim [read $channel]] \n]
close $channel

# Add the nets whose wires cross a new cell on the pin layers, since a held wire there would cover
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

# Route the ECO's nets with all other nets held, then check them against the held wires
set left [reroute_nets $nets $out/9_2_route.drc.rpt "eco1 route" {}]
write_db $out/9_2_route.odb
write_def $out/9_2_route.def
set channel [open $out/9_2_route.nets w]
puts $channel [join $nets \n]
close $channel

# Check, and reroute the nets at the markers while any are left, up to eco_route_rounds times
for {set round 1} {1} {incr round} {
  set ::env(ECO_CHECK) 1
  exec openroad -no_init -no_splash -exit flow/lib/eco_route.tcl >@ stdout 2>@ stderr
  unset ::env(ECO_CHECK)
  set markers [marker_count $out/9_2_route.drc.rpt]
  puts "STAGE $level eco1 route drc $markers after round $round"
  if {!$markers || $round > $eco_route_rounds} break
  set ::env(ECO_ROUND) [expr {$round + 1}]
  exec openroad -no_init -no_splash -exit flow/lib/eco_route.tcl >@ stdout 2>@ stderr
  unset ::env(ECO_ROUND)
}
if {$markers} {
  file rename -force $out/9_2_route.odb $out/9_2_route.failed.odb
  error "the ECO's route leaves $markers markers (see $out/9_2_route.drc.rpt)"
}
