# Functional ECO: new cones on the final database

source flow/lib/common.tcl
source flow/$level/eco1.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set touched [dict create]
set created {}
set removed {}

# Find a cell by its netlist name, which the database may keep with escaped brackets
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "cell $name of the netlist is not in the database"
  }
  return $inst
}

# Return the net on a pin of a register or macro, and mark it touched
proc eco_pin_net {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pin $pin of $name has no net in the database"
  }
  set net [$iterm getNet]
  dict set ::touched [$net getName] 1
  return $net
}

# Return the net behind an input port's buffer, so that the port keeps a single load
proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name is not in the database"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  dict set ::touched [$net getName] 1
  return $net
}

proc eco_new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name 1
  return $net
}

# Create a cell of the new cone with its connections, unplaced
proc eco_new_cell {name master connections} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "master $master not found"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "pin $pin of $master not found"
    }
    $iterm connect $net
  }
  lappend ::created $inst
}

# Move a register's D pin to its new cone, and keep the old net for the sweep
proc eco_connect_register {name net} {
  lappend ::changed_registers [eco_inst $name]
  set iterm [[eco_inst $name] findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] 1
    lappend ::swept_nets $old
  }
  $iterm connect $net
}

# Legalize the cells of a dict, with every other cell locked and then given back its status
proc legalize_new {new_cells} {
  set statuses [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $new_cells $inst]} continue
    dict set statuses $inst [$inst getPlacementStatus]
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  join_regions
  legalize
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# Report the worst setup and hold slack of the paths through the new cells, which the stage
# figures, taken over the whole block, do not show
proc report_new {stage} {
  set pins [get_pins -of_objects [get_cells ${::prefix}_*]]
  set line "ECO $stage through new cells:"
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -through $pins -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $check path through the new cells"
    }
    append line [format " %s %.1f ps" $check [get_property $path slack]]
  }
  puts $line
}

# Copy the new cones
set swept_nets {}
set changed_registers {}
source $out/cones.tcl
puts "ECO cells created [llength $created]"

# Remove the gates that no longer drive anything, from the old D nets back
# A gate goes when none of its outputs has a load or a port. Registers, macros and cells without a
# signal output (taps, fillers) stay.
set candidates {}
foreach net $swept_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [$iterm getInst]
    }
  }
}
while {[llength $candidates]} {
  set next {}
  foreach inst $candidates {
    if {[$block findInst [$inst getName]] eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set loaded 1
      }
    }
    if {!$outputs || $loaded} continue
    set inputs {}
    set dead NULL
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        set dead $net
      } else {
        lappend inputs $net
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    if {$dead ne "NULL" && [llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {
      dict unset touched [$dead getName]
      odb::dbNet_destroy $dead
    }
    foreach net $inputs {
      dict set touched [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend next [$iterm getInst]
        }
      }
    }
  }
  set candidates $next
}
puts "ECO cells removed [llength $removed]"

# Place each new cell at the mean of the placed cells that it connects to, in rounds, so that
# cells that see only other new cells follow their neighbours
set new_cells [dict create]
foreach inst $created {
  dict set new_cells $inst 1
}
set placed [dict create]
set phase 0
for {set round 0} {$round < 60} {incr round} {
  set progress 0
  foreach inst $created {
    if {[dict exists $placed $inst]} continue
    # Nets of many pins, such as the reset, would pull a cell to the middle of the die, over a
    # macro: on the final top the legalizer found no site within 500 sites for two cells of the
    # reset bypass, which see only such nets (run 79). Once a round places no cell by the other
    # nets, such a net counts with its new cells alone, and after that with all its cells.
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wide [expr {[llength [$net getITerms]] > $::eco_place_fanout}]
      if {$wide && $phase == 0} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        # A macro's location is its corner, far from its pin (the test mode net reaches the
        # partitions' corners: run 79)
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
        set new [dict exists $new_cells $neighbour]
        if {$new && ![dict exists $placed $neighbour]} continue
        if {$wide && $phase == 1 && !$new} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
    incr progress
  }
  if {[dict size $placed] == [llength $created]} break
  if {$progress} {
    set phase 0
  } elseif {$phase < 2} {
    incr phase
  } else {
    break
  }
}
if {[dict size $placed] != [llength $created]} {
  error "[expr {[llength $created] - [dict size $placed]}] new cells have no placed neighbour"
}

# Free the fillers and decaps around each new cell, found through a grid of bins
# The window starts at eco_fill_window um around the cell's first position and widens, up to
# eco_fill_steps times, until the spacers in it are eco_fill_share times as wide as the cell:
# after fill every free site holds a spacer, so the legalizer finds room only where they go. On
# the final top two cells of the reset bypass, beside the reset synchronizer, found none within
# 500 sites of a fixed window (run 79).
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round(2 * $eco_fill_window_x * $dbu)}]
set spacers [dict create]
foreach other [$block getInsts] {
  if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
  set box [$other getBBox]
  dict lappend spacers "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $other
}
set freed [dict create]
set widened 0
foreach inst $created {
  lassign [$inst getLocation] x y
  set need [expr {$eco_fill_share * [[$inst getMaster] getWidth]}]
  for {set step 0} {$step <= $eco_fill_steps} {incr step} {
    set reach_x [expr {round($eco_fill_window_x * $dbu * (1 << $step))}]
    set reach_y [expr {round($eco_fill_window_y * $dbu * ($step + 1))}]
    set x1 [expr {$x - $reach_x}]
    set x2 [expr {$x + $reach_x}]
    set y1 [expr {$y - $reach_y}]
    set y2 [expr {$y + $reach_y}]
    set window {}
    set width 0
    for {set i [expr {$x1 / $bin - 1}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin - 1}]} {$j <= $y2 / $bin} {incr j} {
        if {![dict exists $spacers "$i,$j"]} continue
        foreach other [dict get $spacers "$i,$j"] {
          set box [$other getBBox]
          if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
          lappend window $other
          incr width [$box getDX]
        }
      }
    }
    if {$width >= $need} break
  }
  if {$step > 0} {
    incr widened
  }
  foreach other $window {
    dict set freed $other 1
  }
}
puts "ECO fill windows widened for $widened new cells"
foreach other [dict keys $freed] {
  lappend removed [list [$other getName] [[$other getMaster] getName]]
  odb::dbInst_destroy $other
}
puts "ECO fillers and decaps removed [dict size $freed]"

# Legalize the new cells alone, with every other cell locked
legalize_new $new_cells
foreach inst $created {
  if {![$inst isPlaced]} {
    error "new cell [$inst getName] was not placed"
  }
}
# Time the new nets on the placement estimate and all others on the extraction of the start
# database, whose timing sign-off passed, so that the repair sees only what the patch changed
estimate_parasitics -placement
read_corner_spef $::env(ECO_START_SPEF)
report_stage eco1_placed
report_new eco1_placed
write_db $out/9_1_placed.odb

# Repair the new logic alone on the placement estimate, with every other cell held
# ABC maps the cones for a 1 ns path from a register, and some start late: the clock of
# syndrome_partial_reg comes through the result clock gate about 170 ps after the counters' own
# (run 75 trial on the top's clock-tree database, -90.2 ps at SS before this repair).
set old_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend old_cells $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# Nets that reach a held cell are held too, since repair_design would buffer them in front of held
# loads (RSZ-3006 on the routed top in trial 78t). It repairs the nets among new cells alone.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
      break
    }
  }
}
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
foreach net $held_nets {
  $net setDoNotTouch 0
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/9_1_patch.electrical.rpt
# A held net that breaks a slew or load limit and has new loads gets a buffer in front of its new
# loads, so that the held driver sees its old load again
set channel [open $out/9_1_patch.electrical.rpt]
set text [read $channel]
close $channel
set isolated 0
foreach {- name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} continue
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL" || [lsearch $held_nets $net] < 0} continue
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [$iterm getInst]] && [$iterm isInputSignal]} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $loads]} {
    puts "ECO electrical violation at $name on a net without new loads, as in the start database"
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  insert_buffer -buffer_cell $eco_isolation_cell -load_pins $loads -location [list $x $y] \
    -buffer_name ${prefix}_isolate$isolated -net_name ${prefix}_isolate_net$isolated
  incr isolated
}
puts "ECO electrical violations after repair_design [regexp -all {\(VIOLATED\)} $text], new loads isolated on $isolated nets"
# Setup is repaired by sizing and threshold swaps alone, since buffering, cloning and pin swaps
# reconnect pins of held cells (ODB-0370).
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal
report_stage eco1_setup
report_new eco1_setup

# Delay the D pin of each changed register whose hold slack is under the margin, with a hold
# buffer beside the pin, as long as setup keeps its margin
# The flow's hold repair works on every endpoint under its margin, and most of those lie outside
# the patch among held cells (RSZ-3009 in the trial on the partition).
set dbu [$block getDbUnitsPerMicron]
foreach inst $changed_registers {
  $inst setDoNotTouch 0
}
set hold_buffers 0
for {set pass 1} {$pass <= $eco_hold_passes} {incr pass} {
  set added 0
  foreach inst $changed_registers {
    set pin [sta::find_pin "[$inst getName]/D"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no timing pin for [$inst getName]/D"
    }
    if {[get_property $pin slack_min] >= $eco_hold_margin || [get_property $pin slack_max] < $eco_setup_margin} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name ${prefix}_hold$hold_buffers -net_name ${prefix}_hold_net$hold_buffers
    incr hold_buffers
    incr added
  }
  estimate_parasitics -placement
  read_corner_spef $::env(ECO_START_SPEF)
  puts "ECO hold pass $pass: $added buffers"
  if {!$added} break
}
report_stage eco1_hold
report_new eco1_hold
foreach inst $old_cells {
  $inst setDoNotTouch 0
}

# Give the repair's cells the ECO's prefix, and legalize them as the cone cells were
set repaired 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  $inst rename ${prefix}_[$inst getName]
  lappend created $inst
  dict set new_cells $inst 1
  incr repaired
}
puts "ECO cells added by repair $repaired"
legalize_new $new_cells
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [$iterm getInst]]} {
      dict set touched [$net getName] 1
      break
    }
  }
}
global_connect
check_placement -verbose

# Write the patch and its lists
report_stage eco1_patch
write_db $out/9_1_patch.odb
write_def $out/9_1_patch.def
set channel [open $out/9_1_patch.held w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel [$inst getName]
  }
}
close $channel
set channel [open $out/9_1_patch.nets w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel
set channel [open $out/9_1_patch.removed w]
foreach entry $removed {
  puts $channel [join $entry " "]
}
close $channel
set channel [open $out/9_1_patch.added w]
foreach inst $created {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
puts "ECO nets to route [dict size $touched]"
