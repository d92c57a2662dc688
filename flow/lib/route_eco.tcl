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
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set report [file rootname $input].drc.rpt
  file copy -force $report $out/7_2_eco.drc.rpt
}
set nets [marker_nets $out/7_2_eco.drc.rpt]

# Add the nets of the cells under the markers after the first round
# On the top of run 43 two markers stayed at the pins of OA222x2 cells through three rounds of
# their own nets, one of them beside a clock net with double spacing.
if {$round > 1} {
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
puts "STAGE $level eco nets [llength $nets] at the router's markers"
if {[llength $nets]} {
  set rerouted $nets
  set nets [reroute_nets $nets $out/7_2_eco.drc.rpt "eco round $round" -no_pin_access]

  # Check the rerouted nets again with all nets regular
  # The router sees the held nets as special wiring and misses corner and end-of-line spacing
  # to them: the top of run 43 left 22 such markers after two rounds that reported none.
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set checked {}
  foreach name $rerouted {
    set box [[$block findNet $name] getTermBBox]
    if {$box eq "NULL"} continue
    set region [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    file delete -force $out/7_2_eco.check.rpt
    drt::check_drc -box $region -output_file $out/7_2_eco.check.rpt
    if {[file exists $out/7_2_eco.check.rpt]} {
      lappend checked [file rootname $out/7_2_eco.check.rpt].[llength $checked].rpt
      file rename -force $out/7_2_eco.check.rpt [lindex $checked end]
    }
  }
  set channel [open $out/7_2_eco.drc.rpt a]
  foreach file $checked {
    set source [open $file]
    puts -nonewline $channel [read $source]
    close $source
    file delete $file
  }
  close $channel
  set nets [marker_nets $out/7_2_eco.drc.rpt]
  puts "STAGE $level eco round $round check leaves [marker_count $out/7_2_eco.drc.rpt] markers on [llength $nets] nets"
}

# Run each further round in a new session
# A second round in the same session stopped the router with DRT-0053 (updateGCWorker cannot find
# frNet) on the top of run 43.
if {[llength $nets] && $round < $eco_rounds} {
  write_db $out/7_2_eco_round.odb
  set ::env(ECO_INPUT) $out/7_2_eco_round.odb
  set ::env(ECO_ROUND) [expr {$round + 1}]
  exec openroad -no_init -no_splash -exit flow/lib/route_eco.tcl >@ stdout 2>@ stderr
  exit
}

puts "STAGE $level eco drc [marker_count $out/7_2_eco.drc.rpt]"
write_db $out/7_2_eco.odb
