# rx_port floorplan

# Size the core at 58% utilization and the die 1.5 times as wide as tall, on whole rows and sites
set core_area [expr {$cell_area / $utilization}]
set core_height [expr {(sqrt($core_margin * $core_margin + 6 * $core_area) - $core_margin) / 3}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "OUTLINE core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $cell_area / $core_width / $core_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Place rx_clk at the middle of the west edge, with the lanes symmetric about it. The frame lane
# and the reset take the two outer slots.
set track_offset 0.012
set track_pitch 0.048
set centre [expr {$track_offset + round(($die_height / 2 - $track_offset) / $track_pitch) * $track_pitch}]
set west_pins {rx_frame}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  if {$bit == 7} {
    lappend west_pins rx_clk
  }
  lappend west_pins "rx_data\[$bit\]"
}
lappend west_pins rx_rst_n
set slot 9
foreach pin $west_pins {
  set y [expr {$centre + $slot * $lane_pitch}]
  place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  set pin_y($pin) $y
  incr slot -1
}

# Place core_clk at the middle of the east edge, the write queue, events and core reset around it,
# and the scan pins on the south edge
place_pin -pin_name core_clk -layer $pin_layer_horizontal -location [list $die_width $centre] -pin_size {0.24 0.024} -force_to_die_boundary
set_io_pin_constraint -region right:* -pin_names [get_ports {wq_* ev_* core_rst_n}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_* test_mode}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.288

# Place and fix the delay line and capture flops of each lane in the rows next to its pin, so
# that each lane sees the same wiring
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set column_x [expr {[$core_box xMin] + [[$db findMaster $tap_cell] getWidth]}]
proc place_fixed {inst x y} {
  set row_y [expr {[$::core_box yMin] + int(($y - [$::core_box yMin]) / ($::row_height * $::dbu)) * round($::row_height * $::dbu)}]
  $inst setOrient [dict get $::rows $row_y]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}
set captured 0
foreach pin $west_pins {
  if {![string match rx_data* $pin] && $pin ne "rx_frame"} continue
  # Walk the delay line from the pin to the capture flops
  set paths {}
  set frontier [list [list [[$block findBTerm $pin] getNet] {}]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net line
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match HB* $master]} {
        lappend frontier [list [[$inst findITerm Y] getNet] [concat $line [list $inst]]]
      } elseif {[string match SDF* $master]} {
        lappend paths [list [string match SDFL* $master] $inst $line]
      }
    }
  }
  set y [expr {round($pin_y($pin) * $dbu)}]
  foreach path [lsort -integer -index 0 $paths] {
    lassign $path falling flop line
    set x $column_x
    foreach cell $line {
      if {[$cell getPlacementStatus] ne "NONE"} continue
      place_fixed $cell $x $y
      set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
    place_fixed $flop [expr {$column_x + 4 * [[$db findMaster HB1xp67_ASAP7_75t_R] getWidth]}] $y
    set y [expr {$y - round($row_height * $dbu)}]
    incr captured
  }
}
puts "CAPTURE $captured flops fixed in the west column"

# Keep the rx_clk domain in the west third. Its flops and the logic that feeds them alone
# form a region there, and the core_clk domain fills the rest.
set members [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "NONE"} continue
  set domain [clock_source [$inst findITerm CLK]]
  set frontier [list [$inst findITerm D]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      set name [$cell getName]
      if {[regexp {^(SDF|DFF|TIE)} [[$cell getMaster] getName]] || [dict exists $members $name $domain]} continue
      dict set members $name $domain 1
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend frontier $input
        }
      }
    }
  }
  dict set members [$inst getName] $domain 1
}
set rx_cells {}
dict for {name domains} $members {
  if {[dict keys $domains] eq "rx_clk"} {
    lappend rx_cells [$block findInst $name]
  }
}

# Add the read multiplexer of the FIFO, the logic between the storage flops and the next flops.
# Left to the core_clk side, it drew all 1,312 storage outputs across the edge of the region, and
# one global-routing edge there took 2,606 wires (GRT-0229).
set frontier {}
foreach inst [$block getInsts] {
  if {[string match u_fifo_storage.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend frontier [[$inst findITerm QN] getNet]
  }
}
set read_side [dict create]
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$cell getMaster] getName]] || [dict exists $read_side [$cell getName]]} continue
    dict set read_side [$cell getName] 1
    lappend rx_cells $cell
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
puts "REGION read multiplexer: [dict size $read_side] cells"

set rx_area 0.0
foreach inst $rx_cells {
  set master [$inst getMaster]
  set rx_area [expr {$rx_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] && [$master getType] ne "CORE_WELLTAP"} {
    set rx_area [expr {$rx_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Size the region to the rx_clk share of the cell area, so that both domains are placed at the
# same density. A region of a fixed third left its corners empty and packed the core_clk domain
# to about 75% after the tree, which global routing could not clear.
set region_width [expr {[$core_box dx] * $rx_area / $cell_area}]
set region_width [expr {round($region_width / ($site_width * $dbu)) * round($site_width * $dbu)}]
set west_edge [expr {[$core_box xMin] + $region_width}]
set region [odb::dbRegion_create $block rx_clk_domain]
odb::dbBox_create $region [$core_box xMin] [$core_box yMin] $west_edge [$core_box yMax]
set group [odb::dbGroup_create $region rx_clk_domain]
foreach inst $rx_cells {
  $group addInst $inst
}
puts [format "REGION rx_clk_domain: %d cells, %.1f um2, %.2f um wide" [llength $rx_cells] $rx_area \
  [expr {double($region_width) / $dbu}]]
