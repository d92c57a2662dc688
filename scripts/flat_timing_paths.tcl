# Flat setup and hold by level

set check flat_timing
source scripts/flat_timing_load.tcl
set path_limit [input FLAT_PATH_LIMIT 1000000]

# Sort the startpoints and endpoints by level. Endpoints include the enables of clock gates and
# the SRAM inputs.
set levels [concat top $partitions]
foreach level $levels {
  set starts($level) {}
  set ends($level) {}
}
foreach register [all_registers -cells] {
  lappend starts([level_of [get_full_name $register]]) $register
}
lappend starts(top) {*}[all_inputs]
foreach pin [sta::endpoints] {
  lappend ends([level_of [get_full_name $pin]]) $pin
}
foreach level $levels {
  puts "$level: [llength $starts($level)] startpoints, [llength $ends($level)] endpoints"
}

# Count register clock pins that no clock reaches, whose paths would go untimed
set clocked {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked [expr {[llength [all_registers -clock_pins]] - [dict size $clocked]}]
puts "register clock pins without a clock: $unclocked"

# Print the worst slack, total negative slack and worst path of one set of paths. Each
# endpoint counts once, with its worst path in the set.
proc measure {check label args} {
  set delay [dict get {setup max hold min} $check]
  set ends [find_timing_paths -path_delay $delay {*}$args -sort_by_slack -endpoint_path_count 1 \
    -group_path_count $::path_limit -slack_max 0]
  if {[llength $ends] >= $::path_limit} {
    stop "$label $check has $::path_limit violating paths or more, so its total is cut short"
  }
  set violating [llength $ends]
  if {!$violating} {
    set ends [find_timing_paths -path_delay $delay {*}$args -sort_by_slack -endpoint_path_count 1 \
      -group_path_count 1]
  }
  if {![llength $ends]} {
    puts [format "SLACK %s %s %-6s %-8s no paths" $::mode $::corner $check $label]
    return {}
  }
  set worst_end [lindex $ends 0]
  set endpoints {}
  set sram_violators 0
  foreach end [lrange $ends 0 [expr {$violating - 1}]] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
      dict set endpoints $pin $slack
    }
    if {[is_sram [get_property $end startpoint]] || [is_sram [get_property $end endpoint]]} {
      incr sram_violators
    }
  }
  set total 0.0
  dict for {pin slack} $endpoints {
    set total [expr {$total + $slack}]
  }
  set start [get_property $worst_end startpoint]
  set end [get_property $worst_end endpoint]
  set worst [get_property $worst_end slack]
  set notes {}
  if {[is_sram $start] || [is_sram $end]} {
    lappend notes "worst path through an SRAM: estimate"
  }
  if {$sram_violators} {
    lappend notes "$sram_violators violating paths through an SRAM: total is an estimate"
  }
  puts [format "SLACK %s %s %-6s %-8s wns_ps %8.1f tns_ps %10.1f endpoints %5d  %s -> %s%s" \
    $::mode $::corner $check $label $worst $total [dict size $endpoints] \
    [get_full_name $start] [get_full_name $end] [expr {[llength $notes] ? "  ([join $notes {; }])" : ""}]]
  return $worst
}

# Time all paths, then the top alone, the partition boundaries and each partition
set boundary [concat {*}[lmap partition $partitions {get_pins $partition/*}]]
set verdict {}
foreach check {setup hold} {
  set start_time [clock seconds]
  set worst [measure $check all]
  dict set verdict $check [expr {$worst ne "" && $worst >= 0 ? "met" : "missed"}]
  measure $check top -from $starts(top) -to $ends(top)
  measure $check crossing -through $boundary
  foreach partition $partitions {
    measure $check $partition -from $starts($partition) -to $ends($partition)
  }
  puts "($check timed in [expr {[clock seconds] - $start_time}] s)"
}

# Judge this mode and corner
set met [expr {[dict get $verdict setup] eq "met" && [dict get $verdict hold] eq "met" && !$unclocked}]
puts "RESULT $mode $corner setup [dict get $verdict setup], hold [dict get $verdict hold],\
  $unclocked clock pins without a clock, parasitics: $parasitics"
puts "VERDICT [expr {$met ? "met" : "missed"}]"
puts "DONE"
