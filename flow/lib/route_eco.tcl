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
# Each session after a reroute first checks the nets that the previous round rerouted against the
# nets that it held, and adds the markers found there to the router's. The rounds do not converge
# when such markers appear: in a trial on the top of run 49 the checks found 3, 16 and 98 markers
# after rounds that rerouted 7, 17 and 84 nets, where the router's own count was 2, 0 and 0. The
# stage then reports them, and the level relies on a route that converges before it.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set report [file rootname $input].drc.rpt
  file copy -force $report $out/7_2_eco.drc.rpt
} elseif {[info exists ::env(ECO_CHECK)]} {
  set channel [open $out/7_2_eco.nets]
  set rerouted [split [string trim [read $channel]] \n]
  close $channel
  check_rerouted $rerouted $out/7_2_eco.drc.rpt "eco check [expr {$round - 1}]"
  exit
} else {
  # The check runs in a child session. In the first trial on the top of run 49, a detailed route
  # after the check in the same session reached 24 GB and 651 markers at 80% of its first iteration
  # after 24 minutes; in a session of its own the same round took 6 GB and ended within 10 minutes
  # at four threads.
  set ::env(ECO_CHECK) 1
  exec openroad -no_init -no_splash -exit flow/lib/route_eco.tcl >@ stdout 2>@ stderr
  unset ::env(ECO_CHECK)
}
set nets [marker_nets $out/7_2_eco.drc.rpt]
if {$round > $eco_rounds} {
  set nets {}
}

# Add the nets of the cells under the markers after the first round
# On the top of run 43 two markers stayed at the pins of OA222x2 cells through three rounds of
# their own nets, one of them beside a clock net with double spacing.
if {$round > 1 && [llength $nets]} {
  set block [ord::get_db_block]
  set channel [open $out/7_2_eco.drc.rpt]
  set text [read $channel]
  close $channel
  set dbu [$block getDbUnitsPerMicron]
  foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $x1 * $dbu || [$box xMin] > $x2 * $dbu || [$box yMax] < $y1 * $dbu || [$box yMin] > $y2 * $dbu} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $nets} {
          lappend nets [$net getName]
        }
      }
    }
  }
}
# Reroute, and check the result in a new session
# A second round in the same session stopped the router with DRT-0053 (updateGCWorker cannot find
# frNet) on the top of run 43.
if {[llength $nets]} {
  puts "STAGE $level eco nets [llength $nets] at the markers"
  reroute_nets $nets $out/7_2_eco.drc.rpt "eco round $round" -no_pin_access
  set channel [open $out/7_2_eco.nets w]
  puts $channel [join $nets \n]
  close $channel
  write_db $out/7_2_eco_round.odb
  set ::env(ECO_INPUT) $out/7_2_eco_round.odb
  set ::env(ECO_ROUND) [expr {$round + 1}]
  exec openroad -no_init -no_splash -exit flow/lib/route_eco.tcl >@ stdout 2>@ stderr
  exit
}

puts "STAGE $level eco drc [marker_count $out/7_2_eco.drc.rpt]"
write_db $out/7_2_eco.odb
