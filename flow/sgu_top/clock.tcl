# sgu_top clock structure

source flow/$level/clock_report.tcl

# Take the SRAM clock pins and the partition core_clk pins off core_clk
# Because the tree tool would put them on one macro tree apart from the flops, the SRAMs go on the
# register tree and the partitions on a separate trunk once that tree is built.
set core_net [[$block findBTerm core_clk] getNet]
set sram_pins {}
set partition_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 - fakeram_32x46 { set iterm [$inst findITerm clk] ; lappend sram_pins $iterm }
    rx_port { set iterm [$inst findITerm core_clk] ; lappend partition_pins $iterm }
    default continue
  }
  if {[$iterm getNet] ne $core_net} {
    error "[$inst getName] is not clocked by core_clk"
  }
  $iterm disconnect
}
puts "CLOCK [llength $sram_pins] SRAM and [llength $partition_pins] partition clock pins held off the tree"

# Leave each rx_clk a bare wire from its pin to its partition, as the lanes beside it are. A
# buffer on the clock alone would move the partition's lane window, and no top flop uses it.
for {set port 0} {$port < 4} {incr port} {
  set net [[$block findBTerm rx_clk$port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ne "u_port$port" || [[$iterm getMTerm] getName] ne "rx_clk"} {
      error "rx_clk$port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  $net setSigType CLOCK
  $net setDoNotTouch 1
}

# Collect the tree nets of core_clk, cfg_clk and the clock gates below them
set clock_nets {}
foreach port {core_clk cfg_clk} {
  lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

set clock_cells {}
set clock_stages 0

# Create a clock buffer between two nets at x y, in database units
proc place_clock_buffer {name master input output x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set core [$::block getCoreArea]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::clock_cells $inst
  return $inst
}

# Create a clock net
proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::clock_cells $net
  return $net
}

# Return the center of the pin shapes in database units
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the nets of a tree that drive flops, reached from its root net through buffers alone
proc register_leaves {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL"} continue
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend frontier [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Insert a buffer in front of input pins on one net, at x y or else at the first pin's cell, and
# return it
proc insert_stage {name master iterms {location {}}} {
  set input [[lindex $iterms 0] getNet]
  set output [clock_net $name]
  if {![llength $location]} {
    set location [[[lindex $iterms 0] getInst] getLocation]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  return [place_clock_buffer $name $master $input $output {*}$location]
}

# Return the input pins on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return the clock gate above a register clock pin, or "tree" where no gate is
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return tree
}

# Return the mean core_clk latency in ps of the top flops in each group
# A gated branch is named by its clock gate, and ungated flops by their clock net (net:NAME). The
# clock pins of each ungated group are kept in group_pins.
proc group_latencies {corner} {
  set times [dict create]
  set ::group_pins [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set group [clock_branch $iterm]
    if {$group eq "tree"} {
      set group net:[[$iterm getNet] getName]
      dict lappend ::group_pins $group $iterm
    }
    dict lappend times $group [expr {[dict get $corners $corner] * 1e12}]
  }
  return [dict map {group values} $times {mean $values}]
}

# Return the core_clk arrivals at one corner in ps, at the top's flops or at the partition pins
proc register_arrivals {corner} {
  return [lmap {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    expr {[dict get $corners $corner] * 1e12}
  }]
}
proc partition_arrivals {corner} {
  return [lmap iterm $::partition_pins {clock_pin_arrival [[$iterm getInst] getName]/core_clk $corner}]
}
proc sram_arrivals {corner} {
  return [lmap iterm $::sram_pins {clock_pin_arrival [[$iterm getInst] getName]/clk $corner}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc after_clock_tree {} {
  set block $::block
  set dbu $::dbu

  # Drive the whole clock from a root buffer at the pin
  # The tree tool places its roots at the middle of their sinks, which left the port driving a long
  # net at 140 ps of slew.
  set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set top_y [expr {[[$block getCoreArea] yMax] - round($::row_height * $dbu)}]
  set tree_roots [net_loads $::core_net]
  set root [insert_stage core_clk_root $::clock_root_buffer $tree_roots [list $pin_x $top_y]]
  set root_net [[$root findITerm Y] getNet]

  # Delay the early groups to the latest mean
  # Gated branches are delayed at their clock gate, and ungated flops leaf by leaf in front of their
  # clock pins, because the ungated flops share the tree above their leaves with the clock gates.
  # Delaying that shared tree in run 36 left the groups 38 ps apart and one flop 23 ps ahead of the
  # rest. The first round adds one stage to each early group to measure the stage delay, and each
  # later round measures it again. A group takes only the whole stages that fit below the latest,
  # because rounding to the nearest stage raised the latest group in each round.
  set_propagated_clock [all_clocks]
  set stage_delay 25.0
  set probed {}
  for {set round 0} {$round < 8} {incr round} {
    legalize
    estimate_parasitics -placement
    set groups [group_latencies slow]
    set latest [tcl::mathfunc::max {*}[dict values $groups]]
    puts [format "CLOCK groups %d: %d group means from %.1f to %.1f ps, stage %.1f ps" $round [dict size $groups] \
      [tcl::mathfunc::min {*}[dict values $groups]] $latest $stage_delay]
    set measured {}
    dict for {group before} $probed {
      lassign $before latency count
      if {[dict exists $groups $group]} {
        lappend measured [expr {([dict get $groups $group] - $latency) / $count}]
      }
    }
    if {[llength $measured]} {
      set stage_delay [expr {max(5.0, [mean $measured])}]
    }
    set probed {}
    set added 0
    dict for {group latency} $groups {
      set count [expr {int(($latest - $latency) / $stage_delay)}]
      if {$round == 0 && $count} {
        set count 1
      }
      if {!$count} continue
      if {[string match net:* $group]} {
        set pins [dict get $::group_pins $group]
      } else {
        set pins [list [[$block findInst $group] findITerm CLK]]
      }
      for {set i 0} {$i < $count} {incr i} {
        set stage [insert_stage core_clk_branch_delay[incr ::clock_stages] $::clock_delay_buffer $pins]
        incr added
      }
      # A leaf group is known by its clock net in the next round
      if {[string match net:* $group]} {
        set group net:[[[$stage findITerm Y] getNet] getName]
      }
      dict set probed $group [list $latency $count]
    }
    if {!$added} break
  }

  # Give each SRAM a separate leaf buffer fed ahead of the nearest register leaf
  # This clocks the SRAM level with the flops of that leaf. The buffer stands midway between the
  # leaf and the SRAM pin, because the south SRAMs have no leaf within 70 um. It is the largest
  # clock buffer, because the SRAM pin alone is 25 fF.
  set leaves [register_leaves $root_net]
  set sram_buffers {}
  set index 0
  foreach iterm $::sram_pins {
    lassign [pin_center $iterm] x y
    set best ""
    foreach net $leaves {
      lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set leaf [[$best getFirstOutput] getInst]
    lassign [$leaf getLocation] leaf_x leaf_y
    set net [clock_net core_clk_sram$index]
    lappend sram_buffers [place_clock_buffer core_clk_sram$index $::clock_root_buffer \
      [[$leaf findITerm A] getNet] $net [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]]
    $iterm connect $net
    incr index
  }
  puts "CLOCK [llength $::sram_pins] SRAM clock pins on separate leaf buffers"

  # Feed late SRAMs from one tree level higher
  # An SRAM clocked more than half a stage after the mean of the flops moves up one level. In run
  # 36 the far SRAMs were clocked up to 33 ps after that mean.
  for {set round 0} {$round < 3} {incr round} {
    legalize
    estimate_parasitics -placement
    set target [expr {[mean [register_arrivals slow]] + $stage_delay / 2}]
    set arrivals [sram_arrivals slow]
    set moved 0
    foreach buffer $sram_buffers arrival $arrivals {
      set input [$buffer findITerm A]
      set driver [[$input getNet] getFirstOutput]
      if {$arrival <= $target || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set higher [[[$driver getInst] findITerm A] getNet]
      if {$higher eq $::core_net} continue
      $input disconnect
      $input connect $higher
      incr moved
    }
    puts [format "CLOCK SRAMs %d: %.1f to %.1f ps against %.1f ps, %d fed higher" $round \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $moved]
    if {!$moved} break
  }

  # Trunk from the root south along the write channel to a hub at the middle of the partition
  # column, with a repeater at least every clock_repeater_distance
  set trunk_x 0
  set partition_y {}
  foreach iterm $::partition_pins {
    set trunk_x [expr {max($trunk_x, [[$iterm getBBox] xMax])}]
    lappend partition_y [lindex [pin_center $iterm] 1]
  }
  set trunk_x [expr {$trunk_x + round($::clock_trunk_offset * $dbu)}]
  set middle_y [expr {round([mean $partition_y])}]
  set horizontal [expr {abs($trunk_x - $pin_x)}]
  set length [expr {$horizontal + $top_y - $middle_y}]
  set repeaters [expr {int(ceil($length / ($::clock_repeater_distance * $dbu)))}]
  set net $root_net
  for {set i 1} {$i <= $repeaters} {incr i} {
    set along [expr {$i * $length / $repeaters}]
    if {$along <= $horizontal} {
      set x [expr {$pin_x + ($trunk_x > $pin_x ? $along : -$along)}]
      set y $top_y
    } else {
      set x $trunk_x
      set y [expr {$top_y - ($along - $horizontal)}]
    }
    set output [clock_net core_clk_trunk$i]
    set repeater [place_clock_buffer core_clk_trunk$i $::clock_root_buffer $net $output $x $y]
    if {$i == 1} {
      set trunk_head [$repeater findITerm A]
    }
    set net $output
  }

  # Give each partition pin a separate driver beside it, fed from the hub
  foreach iterm $::partition_pins {
    set name core_clk_[[$iterm getInst] getName]
    set pin_net [clock_net $name]
    place_clock_buffer $name $::clock_root_buffer $net $pin_net $trunk_x [lindex [pin_center $iterm] 1]
    $iterm connect $pin_net
  }

  # Bring the partition pins ahead of the top flops by the partition insertion
  # Delay stages go at the head of the trunk or of the tree, whichever is early. The first round adds one
  # stage to measure its delay. The tree is delayed no further than its latest flop or SRAM can go
  # within the insertion limit.
  set insertion [partition_insertion slow]
  set tree_roots [lsearch -all -inline -not -exact [net_loads $root_net] $trunk_head]
  set count 0
  for {set round 0} {$round < 5} {incr round} {
    legalize
    estimate_parasitics -placement
    set flops [register_arrivals slow]
    set latest [tcl::mathfunc::max {*}$flops {*}[sram_arrivals slow]]
    set arrival [mean [partition_arrivals slow]]
    set error [expr {$arrival + $insertion - [mean $flops]}]
    puts [format "CLOCK balance %d: flops %.1f to %.1f ps, partition pins %.1f ps, partition flops %+.1f ps off the top's" \
      $round [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $arrival $error]
    if {$count} {
      set moved [expr {$last_error < 0 ? $arrival - $last_arrival : [mean $flops] - $last_mean}]
      set stage_delay [expr {max(5.0, $moved / $count)}]
    }
    set count [expr {$round ? round(abs($error) / $stage_delay) : abs($error) > $stage_delay / 2}]
    if {$error > 0 && $count > int(($::clock_insertion_limit - $latest) / $stage_delay)} {
      set count [expr {max(int(($::clock_insertion_limit - $latest) / $stage_delay), 0)}]
      puts [format "CLOCK balance %d: tree held at the %.0f ps insertion limit" $round $::clock_insertion_limit]
    }
    if {$count == 0} break
    for {set i 0} {$i < $count} {incr i} {
      if {$error < 0} {
        insert_stage core_clk_partition_delay[incr ::clock_stages] $::clock_delay_buffer [list $trunk_head]
      } else {
        set stage [insert_stage core_clk_tree_delay[incr ::clock_stages] $::clock_delay_buffer $tree_roots]
        set tree_roots [list [$stage findITerm A]]
      }
    }
    set last_error $error
    set last_arrival $arrival
    set last_mean [mean $flops]
  }

  # Hold the trunk, the leaf buffers and the delay stages
  foreach object $::clock_cells {
    $object setDoNotTouch 1
  }
  report_hierarchy_clocks tree
}
