# rx_port lane timing

set lane_target -20.0

# Delay line masters from the slowest to the fastest. HB2xp67 is one site wider than HB1xp67, so
# the column leaves room for four of it.
set line_masters {
  HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL
  HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL
}

# Return the timer report of the worst check at the D pin of a capture flop. The report goes
# through a file, because this build of the timer writes it past a string redirect.
proc worst_check {flop delay corner} {
  set file $::out/lane_check.rpt
  report_checks -to [get_pins [$flop getName]/D] -path_delay $delay -corner $corner -format full > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Turn OCV off or on again. Callers switch it once around a loop, because each change retimes
# the whole design.
proc lane_derates {on} {
  set_timing_derate -early [expr {$on ? 0.95 : 1.0}]
  set_timing_derate -late [expr {$on ? 1.05 : 1.0}]
}

# Return pin-to-D minus rx_clk pin-to-CK of a capture flop in ps. The figure is taken with OCV
# off.
proc lane_figure {flop corner} {
  set text [worst_check $flop max $corner]
  regexp -line {^\s*\S+\s+(\S+)\s+\S+ input external delay} $text -> port_arrival
  regexp -line {^\s*(\S+)\s+data arrival time} $text -> data_arrival
  set clock_delay [lindex [regexp -all -line -inline {^\s*(\S+)\s+\S+\s+clock network delay} $text] end]
  return [expr {$data_arrival - $port_arrival - $clock_delay}]
}

# Return the slack of the worst check at the D pin of a capture flop in ps
proc lane_slack {flop delay corner} {
  regexp -line {^\s*(\S+)\s+slack} [worst_check $flop $delay $corner] -> slack
  return $slack
}

# Return the delay line cells of a capture flop from the lane pin onward
proc delay_line {flop} {
  set line {}
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {![string match HB* [[$cell getMaster] getName]]} break
    set line [linsert $line 0 $cell]
    set net [[$cell findITerm A] getNet]
  }
  return $line
}

# Return the capture flops, the flops whose D is reached from a lane pin through delay line cells
# alone
proc lane_capture_flops {} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set line [delay_line $inst]
    if {[llength $line] && [llength [[[[lindex $line 0] findITerm A] getNet] getBTerms]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Print the figure and slacks of each capture flop at both corners, the spine insertion and the
# spread
proc report_lanes {stage} {
  set flops [lmap entry [lsort -dictionary -index 0 [lmap flop $::capture_flops {list [$flop getName] $flop}]] {lindex $entry 1}]
  set figures {slow {} fast {}}
  lane_derates 0
  foreach flop $flops {
    foreach corner {slow fast} {
      dict set figure [$flop getName] $corner [lane_figure $flop $corner]
      dict lappend figures $corner [dict get $figure [$flop getName] $corner]
    }
  }
  lane_derates 1
  foreach flop $flops {
    set row [format "LANE %s %-24s %-6s" $stage [string map {\\ {}} [$flop getName]] [regsub {_ASAP7.*} [[$flop getMaster] getName] {}]]
    foreach corner {slow fast} {
      append row [format " %s x %6.1f setup %6.1f hold %6.1f" $corner [dict get $figure [$flop getName] $corner] \
        [lane_slack $flop max $corner] [lane_slack $flop min $corner]]
    }
    append row " line [lmap cell [delay_line $flop] {regsub {xp67_ASAP7_75t} [[$cell getMaster] getName] {}}]"
    puts $row
  }
  set spine [dict create]
  foreach flop $::capture_flops {
    dict set spine [string map {\\ {}} [$flop getName]]/CLK 1
  }
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] rx_clk] {
    set group [expr {[dict exists $spine [sta::get_full_name $pin]] ? "spine" : "tree"}]
    foreach corner {slow fast} {
      dict lappend groups $group,$corner [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  foreach corner {slow fast} {
    set spine_times [dict get $groups spine,$corner]
    set tree_times [dict get $groups tree,$corner]
    puts [format "LANES %s %s spine insertion %.1f to %.1f ps, rest of rx_clk %.1f to %.1f ps" $stage $corner \
      [tcl::mathfunc::min {*}$spine_times] [tcl::mathfunc::max {*}$spine_times] \
      [tcl::mathfunc::min {*}$tree_times] [tcl::mathfunc::max {*}$tree_times]]
    set values [dict get $figures $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "LANES %s %s x from %.1f to %.1f ps, spread %.1f ps" $stage $corner $low $high [expr {$high - $low}]]
  }
}

# Size each delay line for the target at the slow corner. Each step moves one stage to the next
# faster master, stage by stage along the line, and the step that overshoots further than it
# gains is taken back.
proc size_lanes {} {
  set slowest [$::db findMaster [lindex $::line_masters 0]]
  lane_derates 0
  foreach flop $::capture_flops {
    set line [delay_line $flop]
    foreach cell $line {
      $cell setDoNotTouch 0
      $cell swapMaster $slowest
    }
    set figure [lane_figure $flop slow]
    set done 0
    foreach from [lrange $::line_masters 0 end-1] to [lrange $::line_masters 1 end] {
      foreach cell $line {
        if {$done || $figure <= $::lane_target} {
          set done 1
          break
        }
        $cell swapMaster [$::db findMaster $to]
        set faster [lane_figure $flop slow]
        if {abs($faster - $::lane_target) > abs($figure - $::lane_target)} {
          $cell swapMaster [$::db findMaster $from]
          set done 1
          break
        }
        set figure $faster
      }
    }
    foreach cell $line {
      $cell setDoNotTouch 1
    }
  }
  lane_derates 1
}
