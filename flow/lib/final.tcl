# Threshold swap on the routed and filled block

source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage $out/7_3_fill.odb
read_corner_spef $out/7_3_fill.spef
set db [ord::get_db]
set block [ord::get_db_block]
report_stage swap_start

# Return the SLVT master of a cell, or nothing
# Because the three flavors share footprints and pins, a swap leaves the placement and the routing
# as they are.
proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL slvt]} {
    return {}
  }
  if {[$::db findMaster $slvt] eq "NULL"} {
    return {}
  }
  return $slvt
}

# Swap one cell unless it is held, a register or part of a clock tree
proc swap_to_slvt {inst} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  set slvt [slvt_master $inst]
  if {$slvt eq ""} {
    return 0
  }
  replace_cell [$inst getName] $slvt
  return 1
}

# Swap the cells of each setup path under the target slack of the level, worst first, until none
# is left under it or nothing is left to swap
set target [expr {[info exists swap_setup_target] ? $swap_setup_target : 0}]
set swapped 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -slack_max $target -group_path_count 5000 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL"} {
        incr changed [swap_to_slvt $inst]
      }
    }
  }
  incr swapped $changed
  puts [format "SWAP pass %d: %d endpoints under %.1f ps, %d cells swapped, worst %.1f ps" $pass [llength $paths] \
    $target $changed [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {!$changed} {
    break
  }
}

# Swap the drivers of nets whose slew is over the limit
set drivers 0
with_output_to_variable slew_report {report_check_types -max_slew -violators}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> pin_name]} continue
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst ne "NULL"} {
      incr drivers [swap_to_slvt $inst]
    }
  }
}
puts "SWAP slew drivers swapped $drivers"
puts "SWAP cells swapped [expr {$swapped + $drivers}]"

# Slow hold paths by one threshold step
# Each cell of a hold path under the target slack goes from SLVT to LVT or from LVT to RVT where
# the setup slack at its output keeps hold_swap_setup_guard. The launching register counts too,
# because it is the only cell on a path from one scan flop to the next (8 of 13 hold misses of
# the top in sign-off run 39). The guard falls from pass to pass (25, 20, 15 and 10 ps), and a pass
# that takes setup below zero, or below the worst setup slack before it where that is already
# negative, is undone and ends the swap. A single pass at a 15 ps guard took setup of the top of
# run 36 to -17.3 ps.
set hold_swap_setup_guards {25.0 20.0 15.0 10.0}
proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L slower] || [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R slower]} {
    if {[$::db findMaster $slower] ne "NULL"} {
      return $slower
    }
  }
  return {}
}
# The database cell of a timing pin. The database keeps the escaped brackets of a name that is not
# a bus bit, such as u_scheduler.candidate\[25\]_reg, which the timing name drops.
proc db_cell {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
set hold_target [expr {[info exists swap_hold_target] ? $swap_hold_target : 0}]
set slowed 0
for {set pass 1} {$pass <= [llength $hold_swap_setup_guards]} {incr pass} {
  set guard [lindex $hold_swap_setup_guards [expr {$pass - 1}]]
  set paths [find_timing_paths -path_delay min -sort_by_slack -slack_max $hold_target -group_path_count 1000 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  # Collect the output pins of the paths before any other timing query, which leaves the path
  # objects stale. The setup guard is read before the pass, and a pass that takes setup below
  # zero is undone.
  set pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
  }
  set changes {}
  foreach pin $pins {
    set inst [db_cell $pin]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $changes $inst]} continue
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set slower [slower_master $inst]
    if {$slower eq "" || [get_property $pin slack_max] < $guard} continue
    dict set changes $inst [list [[$inst getMaster] getName] $slower]
  }
  if {![dict size $changes]} {
    continue
  }
  set setup_floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
  dict for {inst masters} $changes {
    replace_cell [$inst getName] [lindex $masters 1]
  }
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$setup_wns < $setup_floor} {
    dict for {inst masters} $changes {
      replace_cell [$inst getName] [lindex $masters 0]
    }
    puts [format "SWAP hold pass %d undone: setup would fall to %.1f ps, below %.1f ps" $pass $setup_wns $setup_floor]
    break
  }
  incr slowed [dict size $changes]
  puts [format "SWAP hold pass %d, guard %.0f ps: %d failing endpoints, %d cells slowed, hold %.1f ps, setup %.1f ps" \
    $pass $guard [llength $paths] [dict size $changes] [sta::time_sta_ui [sta::worst_slack_cmd min]] $setup_wns]
}
puts "SWAP hold cells slowed $slowed"
report_clocks final
report_stage final
if {[file exists flow/$level/lanes.tcl]} {
  source flow/$level/lanes.tcl
  set capture_flops [lane_capture_flops]
  report_lanes final
}

# Save the database with its DEF and netlist
# The SPEF of the fill stage still holds, because the wires are unchanged.
write_db $out/8_final.odb
write_def $out/8_final.def
write_verilog $out/8_final.v
file copy -force $out/7_3_fill.spef $out/8_final.spef
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $out/8_final.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $out/8_final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/8_final.electrical.rpt
