# Netlist queries and scan stitching

# Return the clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set net NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# Return the flops that a reset port reaches through buffers, inverters and other flops alone
proc reset_synchronizers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[string match *rst_n* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend frontier [$bterm getNet]
    }
  }
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
        if {![dict exists $found [$inst getName]]} {
          dict set found [$inst getName] $inst
          lappend frontier [[$inst findITerm QN] getNet]
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return [dict values $found]
}

# Sort key of a point in bands 5 um tall across the core, east and west in turn
proc band_key {x y} {
  set band [expr {int($y / (5.0 * [[ord::get_db_block] getDbUnitsPerMicron]))}]
  return [format "%06d %012d" $band [expr {$band % 2 ? 1000000000 - $x : $x}]]
}

# Stitch one chain per clock domain in name order or placement order. Once the tree is built, the
# chain takes each leaf net's flops in a row and the leaves in placement order.
# Falling-edge flops lead each chain, and no chain ends on a synchronizer's first stage.
proc stitch_scan_chains {order} {
  set block [ord::get_db_block]
  set chains [dict create]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^SDF([HL])} [[$inst getMaster] getName] -> edge]} continue
    set domain [clock_source [$inst findITerm CLK]]
    if {![dict exists $::scan_chains $domain]} {
      error "scan flop [$inst getName] is clocked from '$domain', which has no chain"
    }
    lassign [$inst getLocation] x y
    switch $order {
      name {set key [$inst getName]}
      location {set key [band_key $x $y]}
      leaf {
        set leaf [[$inst findITerm CLK] getNet]
        dict lappend leaves $leaf [list $x $y]
        set key [list $leaf [format %012d $x]]
      }
    }
    dict lappend chains $domain [list [expr {$edge eq "L" ? 0 : 1}] $key $inst]
  }

  # Order the leaves by the center of their flops
  if {$order eq "leaf"} {
    set leaf_keys [dict create]
    dict for {leaf points} $leaves {
      set x_sum 0
      set y_sum 0
      foreach point $points {
        set x_sum [expr {$x_sum + [lindex $point 0]}]
        set y_sum [expr {$y_sum + [lindex $point 1]}]
      }
      dict set leaf_keys $leaf [band_key [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]]
    }
    dict for {domain members} $chains {
      dict set chains $domain [lmap member $members {
        lassign $member edge key inst
        list $edge "[dict get $leaf_keys [lindex $key 0]] [lindex $key 0] [lindex $key 1]" $inst
      }]
    }
  }
  dict for {domain members} $chains {
    set index [dict get $::scan_chains $domain]
    set flops {}
    foreach member [lsort -integer -index 0 [lsort -index 1 $members]] {
      lappend flops [lindex $member 2]
    }
    for {set i [expr {[llength $flops] - 1}]} {$i > 0} {incr i -1} {
      if {![string match {*stage\[0\]_reg} [[lindex $flops $i] getName]]} break
    }
    set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set old_nets {}
    foreach inst $flops {
      set scan_input [$inst findITerm SI]
      set old_net [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $previous
      lappend old_nets $old_net
      set previous [[$inst findITerm QN] getNet]
    }
    foreach net $old_nets {
      remove_unloaded_buffers $net
    }
    connect_scan_output $index $previous
    puts "SCAN chain $index $domain flops [llength $flops]"
  }
}

# Drive a scan output port from the end of its chain, in place of the constant from the RTL
proc connect_scan_output {index net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $net
      remove_unused_ties $tie_net
      return
    }
  }
  error "scan_out\[$index\] is not driven by a buffer"
}

# Remove the constant, and the buffers behind it, that drove a scan output before stitching
proc remove_unused_ties {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]]} return
  set inst [[lindex $iterms 0] getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  } elseif {[string match BUF* $master]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    remove_unused_ties $input
  }
}

# Remove the buffers that drove only the old scan links, once a chain is stitched again
proc remove_unloaded_buffers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver $iterm
  }
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} return
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  remove_unloaded_buffers $input
}
