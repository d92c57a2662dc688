# Clock insertion and skew through the hierarchy

set check clock_hierarchy
source scripts/flat_timing_load.tcl
if {[info commands ::clock_arrival::latencies] eq ""} {
  stop "$sdc did not load the clock arrival procedures of the sign-off command"
}

# Take the clock arrival of each register and SRAM on its active edge, midway between early and
# late arrival, so that the 5% derate does not count as skew
set arrivals [::clock_arrival::latencies]

# Sort the clock pins by clock and group
set groups {}
dict for {clock pins} $arrivals {
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    set name [get_full_name $pin]
    set level [level_of $name]
    if {[is_sram $pin]} {
      set group srams
    } elseif {$level eq "top"} {
      set group top_flops
    } else {
      set group $level
    }
    dict lappend groups [list $clock $group] [list $time $name]
  }
}

# Print insertion and skew of one group, and return its earliest and latest arrival
proc summary {clock group entries} {
  set sorted [lsort -real -index 0 $entries]
  set times [lmap entry $sorted {lindex $entry 0}]
  set low [lindex $times 0]
  set high [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set note [expr {$group eq "srams" ? "  (estimate: SRAM pin loads are typical only)" : ""}]
  puts [format "CLOCK %s %s %-9s %-10s pins %5d insertion_ps min %6.1f mean %6.1f max %6.1f skew_ps %6.1f%s" \
    $::mode $::corner $clock $group [llength $times] $low $mean $high [expr {$high - $low}] $note]
  puts "      earliest [lindex $sorted 0 1], latest [lindex $sorted end 1]"
  return [list $low $high]
}

proc judge {label value limit} {
  set verdict [expr {$value <= $limit ? "met" : "missed"}]
  puts [format "TARGET %s %s %-36s %6.1f ps, limit %5.1f ps: %s" $::mode $::corner $label $value $limit $verdict]
  if {$verdict eq "missed"} {
    set ::met 0
  }
}

set met 1
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 cfg_clk} {
  set clock_groups {}
  dict for {key entries} $groups {
    if {[lindex $key 0] eq $clock} {
      dict set clock_groups [lindex $key 1] $entries
    }
  }
  if {![dict size $clock_groups]} {
    puts "CLOCK $mode $corner $clock reaches no register"
    set met 0
    continue
  }
  set all {}
  foreach group [lsort [dict keys $clock_groups]] {
    lassign [summary $clock $group [dict get $clock_groups $group]] low high
    lappend all {*}[dict get $clock_groups $group]
  }
  if {[dict size $clock_groups] > 1} {
    lassign [summary $clock all $all] low high
  }

  # Check core_clk over all flops and SRAMs, each rx_clk within its partition
  if {$clock eq "core_clk"} {
    judge "core_clk insertion" $high 600
    judge "core_clk skew" [expr {$high - $low}] 100
    foreach level [concat top $partitions] {
      set group [expr {$level eq "top" ? "top_flops" : $level}]
      if {![dict exists $clock_groups $group]} {
        puts "CLOCK $mode $corner core_clk reaches no register in $level"
        set met 0
      }
    }
  } elseif {[string match rx_clk* $clock]} {
    set partition u_port[string range $clock end end]
    if {[dict keys $clock_groups] ne [list $partition]} {
      puts "CLOCK $mode $corner $clock reaches [dict keys $clock_groups], not $partition alone"
      set met 0
    }
    judge "$clock insertion" $high 350
    judge "$clock skew" [expr {$high - $low}] 80
    if {$high > 250} {
      puts [format "NOTE %s insertion %.1f ps is over its budget of 250 ps" $clock $high]
    }
  }
}
puts "RESULT $mode $corner clocks [expr {$met ? "met" : "missed"}], parasitics: $parasitics"
puts "VERDICT [expr {$met ? "met" : "missed"}]"
puts "DONE"
