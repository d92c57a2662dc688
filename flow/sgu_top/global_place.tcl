# sgu_top global placement: each port's own write logic level with its partition
#
# The cells that a partition's write-queue outputs reach through logic before any flop or macro,
# and that no other partition's outputs reach, are that port's tag compare, slot and patch decode
# and pending lookup in the write crossbar. The placer draws them to the scheduler's pending flops
# in the north of the read region, far from the southern partitions. This step gathers each port's
# cells into a box east of the SRAMs, level with its partition and as tall as it, keeping the
# order in x and in y that the placer gave them, places the rest of the top again around them,
# and makes each box a region that keeps its cells, and any buffer later added inside it, through
# legalization and the ECOs. On the read region's side of the bank block, only the port's
# write-queue bits cross the block, as the plan has them; the pending and tag bits that the
# lookup reads stay on the side of their flops.

# Combinational cells in the forward cone of a partition's wq_* outputs, up to flops and macros
proc write_queue_cone {partition} {
  set frontier {}
  foreach iterm [$partition getITerms] {
    if {[string match wq_* [[$iterm getMTerm] getName]] && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set cone [dict create]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $cone $inst]} continue
      dict set cone $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return [dict keys $cone]
}

# Spread values of one axis over a span, in their order: the value of rank i goes to the middle of
# the i-th of n equal parts
proc by_rank {values low high} {
  set order [lsort -real -indices $values]
  set n [llength $values]
  set result [lrepeat $n 0]
  set i 0
  foreach index $order {
    lset result $index [expr {round($low + ($high - $low) * ($i + 0.5) / $n)}]
    incr i
  }
  return $result
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set core_box [$block getCoreArea]

# Partitions and SRAMs
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rx_port { lappend partitions $inst }
    fakeram7_256x32 - fakeram_32x46 { lappend srams [$inst getBBox] }
  }
}

# Cells reached from one partition alone
set reached [dict create]
foreach inst $partitions {
  foreach cell [write_queue_cone $inst] {
    dict lappend reached $cell $inst
  }
}

# Box of each port: east of every SRAM that stands level with the partition, with a halo, wide
# enough for its cells at port_region_utilization, on whole sites and rows within the
# partition's height. For the two middle ports this puts the box east of the time-difference
# SRAMs, out of the 8 um channel between them and the bank block, which carries the east bank
# column's pins.
set regions {}
foreach inst $partitions {
  set cells {}
  set area 0.0
  dict for {cell sources} $reached {
    if {$sources ne [list $inst]} continue
    lappend cells $cell
    set master [$cell getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set box [$inst getBBox]
  set halo [expr {round($port_region_halo * $dbu)}]
  set south [expr {[$core_box yMin] + (([$box yMin] - [$core_box yMin] + $row - 1) / $row) * $row}]
  set north [expr {[$core_box yMin] + (([$box yMax] - [$core_box yMin]) / $row) * $row}]
  set macro_east [$box xMax]
  foreach sram $srams {
    if {[$sram yMax] > $south && [$sram yMin] < $north} {
      set macro_east [expr {max($macro_east, [$sram xMax])}]
    }
  }
  set west [expr {[$core_box xMin] + (($macro_east + $halo - [$core_box xMin] + $site - 1) / $site) * $site}]
  set width [expr {int(ceil($area / $port_region_utilization / ($north - $south) / $site)) * $site}]
  set east [expr {min($west + $width, [$core_box xMax])}]

  # Gather the cells into the box in the placer's order, and fix them while the rest is placed
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach cell $cells x [by_rank $xs $west [expr {$east - $site}]] y [by_rank $ys $south [expr {$north - $row}]] {
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
  }
  lappend regions [list [$inst getName]_write $west $south $east $north $cells]
  puts [format "REGION %s_write: %d cells, %.1f um2, %.2f x %.2f um" [$inst getName] [llength $cells] \
    [expr {$area / $dbu / $dbu}] [expr {($east - $west) / double($dbu)}] [expr {($north - $south) / double($dbu)}]]
}

# Place the rest of the top again around the gathered cells
global_placement -timing_driven -routability_driven -density $place_density

# Free the gathered cells, and keep each port's cells in its box from here on
foreach spec $regions {
  lassign $spec name west south east north cells
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $west $south $east $north
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $cell setPlacementStatus PLACED
    $group addInst $cell
  }
}
