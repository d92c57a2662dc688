# Flat sgu_top session

source flow/lib/platform.tcl
suppress_msg 1212

# Stop the session on any error, to avoid a broken load reading as a result
proc stop {message} {
  puts "FAIL $::check: $message"
  exit 1
}

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [input FLAT_MODE func]
set corner [string toupper [input FLAT_CORNER SS]]
set top_netlist [input FLAT_TOP_NETLIST build/sgu_top/8_final.v]
set partition_netlist [input FLAT_PARTITION_NETLIST build/rx_port/8_final.v]
set top_spef [input FLAT_TOP_SPEF build/sgu_top/8_final.spef]
set partition_spef [input FLAT_PARTITION_SPEF build/rx_port/8_final.spef]
set sdc [input FLAT_SDC constraints/sgu_top.sdc]
set partition_module rx_port
set partitions {u_port0 u_port1 u_port2 u_port3}
set sram_cells {fakeram7_256x32 fakeram_32x46}
set physical_cells {TAPCELL_* FILLER* DECAP*}

# Leave the SPEFs out only for the development inputs, which have none yet
set parasitics [input FLAT_PARASITICS spef]
if {$parasitics ni {spef none}} {
  stop "FLAT_PARASITICS is $parasitics, not spef or none"
}
if {$corner ni {SS FF}} {
  stop "FLAT_CORNER is $corner, not SS or FF"
}
if {$mode ni {func shift}} {
  stop "FLAT_MODE is $mode, not func or shift"
}
set inputs [list $top_netlist $partition_netlist $sdc]
if {$parasitics eq "spef"} {
  lappend inputs $top_spef $partition_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "$file not found"
  }
}
set start_time [clock seconds]
puts "== flat sgu_top, $mode mode, $corner corner"
puts "netlists: $top_netlist with $partition_netlist under [join $partitions {, }]"

# Return the partition instance or top that holds a pin or instance
proc level_of {name} {
  foreach partition $::partitions {
    if {[string match "$partition/*" $name]} {
      return $partition
    }
  }
  return top
}

proc is_sram {pin} {
  return [expr {[[[$pin instance] cell] name] in $::sram_cells}]
}

proc is_physical {cell} {
  foreach pattern $::physical_cells {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# Read the cell views of this corner alone. With a second corner loaded, the fast run would get
# slow delays.
set libraries [concat [cell_libs $corner] $macro_libs]
foreach file $libraries {
  if {![file readable $file]} {
    stop "$file not found"
  }
  read_liberty $file
}
puts "views: [llength [cell_libs $corner]] cell libraries at $corner, SRAMs typical only ([join $sram_cells {, }])"

# Link the top over the partition netlist
read_verilog $partition_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set link_failed [catch {link_design sgu_top} message]
set link_messages [split [string trim [sta::redirect_string_end]] \n]
if {$link_failed} {
  stop "link_design: $message"
}

# Accept only the black boxes of physical cells from the link. Any other message, such as a pin
# that the partition netlist lacks, stops the session.
set physical_boxes {}
set link_faults {}
foreach line $link_messages {
  if {[regexp {module (\S+) not found\. Creating black box} $line -> module] && [is_physical $module]} {
    lappend physical_boxes $module
  } elseif {[regexp {^(Warning|Error)} $line]} {
    lappend link_faults $line
  }
}
if {[llength $link_faults]} {
  puts [join [lrange $link_faults 0 9] \n]
  stop "linking gave [llength $link_faults] messages"
}
puts "link: black boxes for [expr {[llength $physical_boxes] ? [join $physical_boxes {, }] : "no cell"}] alone"

# Check that every partition instance is the hardened netlist, and that only physical cells lack
# a timing view
foreach name $partitions {
  set instance [get_cells -quiet $name]
  if {$instance eq ""} {
    stop "no instance $name in $top_netlist"
  }
  if {[get_property $instance ref_name] ne $partition_module || ![get_property $instance is_hierarchical]} {
    stop "$name is [get_property $instance ref_name], not the netlist of $partition_module"
  }
}
foreach instance [get_cells -filter "ref_name == $partition_module"] {
  if {[get_full_name $instance] ni $partitions} {
    stop "[get_full_name $instance] is a $partition_module instance outside the list"
  }
}
set leaf_count {}
set missing {}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance cell]
  dict incr leaf_count [level_of [sta::get_full_name $instance]]
  if {[$cell liberty_cell] eq "NULL" && ![is_physical [$cell name]]} {
    dict lappend missing [$cell name] [sta::get_full_name $instance]
  }
}
if {[dict size $missing]} {
  dict for {cell instances} $missing {
    puts "no timing view for $cell: [llength $instances] instances, first [lindex $instances 0]"
  }
  stop "cells without a timing view"
}
puts "leaf cells: [join [lmap {level count} $leaf_count {list $level $count}] {, }]"

# Read the top SPEF first, then the partition SPEF under each instance. Nothing may be timed
# before the last one is read, because only then does the timer join the parts of a net across a
# partition pin. Each SPEF is read with the path divider that it declares.
proc read_parasitics {file args} {
  if {[catch {exec grep -m1 {^\*DIVIDER} $file} line]} {
    stop "$file has no *DIVIDER line"
  }
  sta::set_path_divider [lindex $line 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}
if {$parasitics eq "spef"} {
  read_parasitics $top_spef
  foreach name $partitions {
    read_parasitics $partition_spef -path $name
  }
  puts "parasitics: $top_spef, and $partition_spef under each partition"

  # Check that every driver with a load has parasitics that reach each of its loads, across
  # partition pins too. A driver without loads has nothing to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set partial_start [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers}]
  if {![regexp {^Found \d+ unannotated drivers} [lindex $annotation 0]] || $partial_start < 0} {
    stop "cannot read the parasitic annotation report"
  }
  set unannotated {}
  foreach line [lrange $annotation 1 [expr {$partial_start - 1}]] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
      set found [expr {$net ne ""}]
    } else {
      set pin [get_pins -quiet $name]
      set found [expr {$pin ne ""}]
      set net [expr {$found ? [$pin net] : "NULL"}]
    }
    if {!$found || ($net ne "NULL" && [llength [sta::net_load_pins $net]])} {
      lappend unannotated $name
    }
  }
  set partial [lmap line [lrange $annotation [expr {$partial_start + 1}] end] {
    expr {[regexp {^ \S} $line] ? [string trim $line] : [continue]}
  }]
  puts "annotation: [llength $unannotated] loaded drivers without parasitics,\
    [llength $partial] with loads outside their parasitics"
  foreach name [concat [lrange $unannotated 0 9] [lrange $partial 0 9]] {
    puts "  $name"
  }
  if {[llength $unannotated] || [llength $partial]} {
    stop "parasitics are missing"
  }
} else {
  puts "parasitics: NONE READ, wires count as ideal (development inputs)"
}

puts "(netlist loaded in [expr {[clock seconds] - $start_time}] s)"

# Read the top constraints with clocks propagated
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Bound the crossings inside each partition as the partition constraints do. The top
# constraints see the partition only through its timing model, which lacks these paths.
for {set port 0} {$port < [llength $partitions]} {incr port} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$port] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$port]
  set_false_path -hold -from [get_clocks rx_clk$port] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$port]
}
puts "(constraints read in [expr {[clock seconds] - $start_time}] s)"
