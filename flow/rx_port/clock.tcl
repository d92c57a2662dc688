# rx_port clock structure

source flow/$level/lanes.tcl

set capture_flops [lane_capture_flops]
puts "CLOCK [llength $capture_flops] capture flops on the spine"

# Widen each delay line to the footprint of its slowest masters and move its flop east of it.
# Sizing after the tree then only swaps masters in place.
set slowest [$db findMaster [lindex $line_masters 0]]
foreach flop $capture_flops {
  set line [delay_line $flop]
  lassign [[lindex $line 0] getLocation] x y
  foreach cell [concat $line [list $flop]] {
    $cell setDoNotTouch 0
    if {$cell ne $flop} {
      $cell swapMaster $slowest
    }
    $cell setPlacementStatus PLACED
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
}

# Split the column into a north and a south half of 17 flops each
set column_east 0
set column {}
foreach flop $capture_flops {
  set box [$flop getBBox]
  set column_east [expr {max($column_east, [$box xMax])}]
  lappend column [list [$box yMin] $flop]
}
set column [lmap entry [lsort -integer -index 0 $column] {lindex $entry 1}]
set middle [expr {[llength $column] / 2}]
set halves [dict create north [lrange $column $middle end] south [lrange $column 0 [expr {$middle - 1}]]]
set clock_pin [$block findBTerm rx_clk]
set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Place a spine cell on the site grid just east of the column, in the row that holds y, and fix it
set site_width_dbu [expr {round($site_width * $dbu)}]
set row_height_dbu [expr {round($row_height * $dbu)}]
set core_box [$block getCoreArea]
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set spine_x [expr {[$core_box xMin] + (($column_east - [$core_box xMin] + $site_width_dbu - 1) / $site_width_dbu + 1) * $site_width_dbu}]
proc place_spine_cell {name master_name input_net output_net x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  set row_y [expr {[$::core_box yMin] + (($y - [$::core_box yMin]) / $::row_height_dbu) * $::row_height_dbu}]
  $inst setOrient [dict get $::rows $row_y]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $inst
}

# Place the root buffer and delay stages at the pin
# The spine starts at the end of the first branch of the tree, because the tree tool takes the
# input of the first stage as one of its sinks. Three BUFx2 stages then bring the capture flops
# level with the rest of the domain (210 to 229 ps against 207 to 241 ps at SS), and the delay
# lines are sized to that insertion.
set spine_delay_stages 3
set root_net [$clock_pin getNet]
set trunk [odb::dbNet_create $block rx_spine_trunk]
set x $spine_x
set stage_input $root_net
set spine_nets [list $trunk]
for {set stage 0} {$stage < $spine_delay_stages} {incr stage} {
  set stage_net [odb::dbNet_create $block rx_spine_stage$stage]
  set cell [place_spine_cell rx_spine_delay$stage BUFx2_ASAP7_75t_L $stage_input $stage_net $x $pin_y]
  set x [expr {$x + [[$cell getMaster] getWidth]}]
  set stage_input $stage_net
  lappend spine_nets $stage_net
}
place_spine_cell rx_spine_root BUFx4_ASAP7_75t_L $stage_input $trunk $x $pin_y

# Tap buffers, one for each half of the column at its middle row, each driving its flops directly
dict for {half flops} $halves {
  set tap_net [odb::dbNet_create $block rx_spine_$half]
  set y_sum 0
  foreach flop $flops {
    set y_sum [expr {$y_sum + [[$flop getBBox] yMin]}]
  }
  place_spine_cell rx_spine_tap_$half BUFx4_ASAP7_75t_L $trunk $tap_net $spine_x [expr {$y_sum / [llength $flops]}]
  foreach flop $flops {
    $flop setDoNotTouch 0
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect $tap_net
  }
  lappend spine_nets $tap_net
  puts "CLOCK spine tap $half drives [llength $flops] flops"
}

# Release the capture flops and their outputs to hold repair, which must buffer the scan path
# into SI. The flops stay fixed and their delay lines held.
foreach flop $capture_flops {
  [[$flop findITerm QN] getNet] setDoNotTouch 0
}

# Hold the spine
foreach net $spine_nets {
  $net setSigType CLOCK
  $net setDoNotTouch 1
}

# Collect the net of each clock port and the clock gate outputs below it. The spine nets are
# left out because the tree tool would buffer them again.
set clock_nets {}
foreach port {rx_clk core_clk} {
  lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
