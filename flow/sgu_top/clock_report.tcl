# sgu_top clock figures through the hierarchy

# Return the core_clk insertion of the partition at one corner in ps, from its timing view
proc partition_insertion {corner} {
  set file [lsearch -inline [dict get $::macro_views $corner] */rx_port_*.lib]
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]
      || ![regexp {pin\("core_clk"\)(?:(?!pin\().)*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> insertion]} {
    error "$file gives no core_clk insertion"
  }
  return [expr {$unit eq "ns" ? 1000.0 * $insertion : $insertion}]
}

# Return the core_clk arrival of a pin at one corner in ps, midway between early and late
proc clock_pin_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $arrivals core_clk $corner] * 1e12}]
}

# Print core_clk insertion and skew over the top flops, SRAM clock pins and partition flops
# Each partition counts as its pin arrival plus the insertion of its view.
proc report_hierarchy_clocks {stage} {
  set flops [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set srams {}
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram7_256x32 - fakeram_32x46 { lappend srams [$inst getName]/clk }
      rx_port { lappend partitions [$inst getName]/core_clk }
    }
  }
  foreach corner {slow fast} {
    set groups [dict create]
    dict set groups flops [lmap {pin corners} $flops {expr {[dict get $corners $corner] * 1e12}}]
    dict set groups srams [lmap pin $srams {clock_pin_arrival $pin $corner}]
    set insertion [partition_insertion $corner]
    set pins [lmap pin [lsort -dictionary $partitions] {clock_pin_arrival $pin $corner}]
    dict set groups partitions [lmap arrival $pins {expr {$arrival + $insertion}}]
    set all {}
    dict for {group times} $groups {
      puts [format "CLOCK %s core_clk %s %s %d from %.1f to %.1f ps" $stage $corner $group [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      lappend all {*}$times
    }
    puts [format "CLOCK %s core_clk %s partition pins %s ps, view insertion %.1f ps" $stage $corner \
      [join [lmap arrival $pins {format %.1f $arrival}] " "] $insertion]
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts [format "CLOCK %s core_clk %s hierarchy insertion min %.1f max %.1f skew %.1f ps" $stage $corner \
      $low $high [expr {$high - $low}]]
  }
}
