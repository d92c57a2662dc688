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
# The pin access of the routed block still holds, since no cell moved. Each round after the first
# runs in a new session, because a second round in the same session stopped the router with
# DRT-0053 (updateGCWorker cannot find frNet) on the top of run 43.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set block [ord::get_db_block]
if {$round == 1} {
  set report [file rootname $input].drc.rpt
  file copy -force $report $out/7_2_eco.drc.rpt
} else {
  # Check the nets of the last round with all nets regular, in this new session
  # The router sees held nets as special wiring and misses corner and end-of-line spacing to them,
  # which left 22 markers on the top of run 43 after rounds that reported none. A check in the
  # session of the round read the same stale view.
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set channel [open $out/7_2_eco.rerouted]
  set rerouted [read -nonewline $channel]
  close $channel
  set found 0
  foreach name $rerouted {
    set box [[$block findNet $name] getTermBBox]
    set region [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    file delete -force $out/7_2_eco.check.rpt
    drt::check_drc -box $region -output_file $out/7_2_eco.check.rpt
    if {[file exists $out/7_2_eco.check.rpt]} {
      set source [open $out/7_2_eco.check.rpt]
      set text [read $source]
      close $source
      set channel [open $out/7_2_eco.drc.rpt a]
      puts -nonewline $channel $text
      close $channel
      incr found [marker_count $out/7_2_eco.check.rpt]
    }
  }
  puts "STAGE $level eco check of round [expr {$round - 1}] finds $found markers"
}
set nets [marker_nets $out/7_2_eco.drc.rpt]

# Add the nets of the cells under the markers after the first round
# On the top of run 43 two markers stayed at the pins of OA222x2 cells through three rounds of
# their own nets, one of them beside a clock net with double spacing.
if {$round > 1} {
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

# Reroute, then check the result in the next session
if {[llength $nets] && $round <= $eco_rounds} {
  puts "STAGE $level eco nets [llength $nets] at the markers"
  reroute_nets $nets $out/7_2_eco.drc.rpt "eco round $round" -no_pin_access
  set channel [open $out/7_2_eco.rerouted w]
  puts $channel $nets
  close $channel
  write_db $out/7_2_eco_round.odb
  set ::env(ECO_INPUT) $out/7_2_eco_round.odb
  set ::env(ECO_ROUND) [expr {$round + 1}]
  exec openroad -no_init -no_splash -exit flow/lib/route_eco.tcl >@ stdout 2>@ stderr
  exit
}

puts "STAGE $level eco drc [marker_count $out/7_2_eco.drc.rpt]"
write_db $out/7_2_eco.odb
