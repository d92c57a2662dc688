# sgu_top floorplan

# Find the partitions and SRAMs
set partitions {}
set banks {}
set references {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rx_port { lappend partitions [list [$inst getName] $inst] }
    fakeram7_256x32 { lappend banks [list [$inst getName] $inst] }
    fakeram_32x46 { lappend references [list [$inst getName] $inst] }
  }
}
proc by_name {pairs} {
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $pairs] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}
set partitions [by_name $partitions]
set banks [by_name $banks]
set references [by_name $references]
puts "MACRO [llength $partitions] partitions, [llength $banks] bank SRAMs, [llength $references] reference SRAMs"

# Size the core at 52% utilization with cells, SRAMs and partition outlines, and the die 1.5 times
# as tall as wide, on whole rows and sites
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {(sqrt($core_margin * $core_margin + 6 * $core_area) - $core_margin) / 3}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "OUTLINE core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]

# Snap a length in um to the site or row grid, in database units
proc on_sites {um} {
  set site [expr {round($::site_width * $::dbu)}]
  return [expr {round($um * $::dbu / $site) * $site}]
}
proc on_rows {um} {
  set row [expr {round($::row_height * $::dbu)}]
  return [expr {round($um * $::dbu / $row) * $row}]
}
# Place a macro with its origin rounded up onto the M4 and M5 tracks
# Because partitions and SRAMs take their tracks from the platform with the same offset, a macro
# whose origin lies on the pitch has its pins on the top tracks. Off them, the detailed router
# found no access to the core_clk pins of the partitions (DRT-0073, run 14) and no path to some
# SRAM pins (DRT-0255, run 16).
set track_pitch [[[$db getTech] findLayer M4] getPitch]
proc on_tracks {value} {
  return [expr {(($value + $::track_pitch - 1) / $::track_pitch) * $::track_pitch}]
}
proc place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [on_tracks $x] [on_tracks $y]
  $inst setPlacementStatus FIRM
}

# Partition column on the west core edge, u_port0 to the north, with 8 um channels
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]
set channel [on_rows $partition_channel]
set column_height [expr {4 * $partition_height + 3 * $channel}]
set centre_y [expr {[$core_box yMin] + [$core_box dy] / 2}]
set column_top [expr {[$core_box yMin] + [on_rows [expr {($centre_y - [$core_box yMin] + $column_height / 2.0) / $dbu}]]}]
set x [expr {[$core_box xMin] + [on_sites $lane_column]}]
set y $column_top
foreach inst $partitions {
  set y [expr {$y - $partition_height}]
  place $inst $x $y R0
  set y [expr {$y - $channel}]
}

# Keep logic out of the channels between partitions
for {set i 1} {$i < 4} {incr i} {
  set top [expr {$column_top - $i * $partition_height - ($i - 1) * $channel}]
  create_blockage -soft -region [list [expr {$x / double($dbu)}] [expr {($top - $channel) / double($dbu)}] \
    [expr {($x + $partition_width) / double($dbu)}] [expr {$top / double($dbu)}]]
}

# Bank block beyond the write channel, centered on the partition column. The west column faces
# its pins west to the write channel (R0), the east column east to the read region (MY).
set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set gap [on_rows $bank_gap]
set gap_x [on_sites $bank_gap]
set block_height [expr {6 * $bank_height + 5 * $gap}]
set west_x [expr {$x + $partition_width + [on_sites $write_channel]}]
set east_x [expr {$west_x + $bank_width + $gap_x}]
set block_top [expr {[$core_box yMin] + [on_rows [expr {($centre_y - [$core_box yMin] + $block_height / 2.0) / $dbu}]]}]
for {set i 0} {$i < 12} {incr i} {
  set column [expr {$i / 6}]
  set y [expr {$block_top - ($i % 6 + 1) * $bank_height - ($i % 6) * $gap}]
  place [lindex $banks $i] [expr {$column ? $east_x : $west_x}] $y [expr {$column ? "MY" : "R0"}]
}

# Keep logic out of the gaps inside the bank block
set block_bottom [expr {$block_top - $block_height}]
create_blockage -soft -region [list [expr {($west_x + $bank_width) / double($dbu)}] [expr {$block_bottom / double($dbu)}] \
  [expr {$east_x / double($dbu)}] [expr {$block_top / double($dbu)}]]
for {set i 1} {$i < 6} {incr i} {
  set top [expr {$block_top - $i * $bank_height - ($i - 1) * $gap}]
  create_blockage -soft -region [list [expr {$west_x / double($dbu)}] [expr {($top - $gap) / double($dbu)}] \
    [expr {($east_x + $bank_width) / double($dbu)}] [expr {$top / double($dbu)}]]
}

# Time-difference SRAMs just east of the bank block, pins east toward the read region (MY)
set reference_master [[lindex $references 0] getMaster]
set reference_height [$reference_master getHeight]
set reference_x [expr {$east_x + $bank_width + [on_sites $difference_gap]}]
set stack_height [expr {4 * $reference_height + 3 * $gap}]
set y [expr {[$core_box yMin] + [on_rows [expr {($centre_y - [$core_box yMin] + $stack_height / 2.0) / $dbu}]]}]
set stack_top $y
foreach inst $references {
  set y [expr {$y - $reference_height}]
  place $inst $reference_x $y MY
  set y [expr {$y - $gap}]
}
for {set i 1} {$i < 4} {incr i} {
  set top [expr {$stack_top - $i * $reference_height - ($i - 1) * $gap}]
  create_blockage -soft -region [list [expr {$reference_x / double($dbu)}] [expr {($top - $gap) / double($dbu)}] \
    [expr {($reference_x + [$reference_master getWidth]) / double($dbu)}] [expr {$top / double($dbu)}]]
}
set read_width [expr {([$core_box xMax] - $reference_x - [$reference_master getWidth]) / double($dbu)}]
puts [format "MACRO read region %.1f um wide" $read_width]

# Insert taps and end caps, clear of the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1.0 -halo_width_y 1.0

# Buffer each lane between its port and the partition pin, in a column along the west edge of
# the core. Each lane gets the same cell at the same distance, which keeps the lanes matched, and
# rx_clk stays a bare wire. Each buffer takes the row of its pin, behind the row's end cap.
set lane_buffer_master [$db findMaster $lane_buffer]
set tap_width [[$db findMaster $tap_cell] getWidth]
set lane_buffers 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {![regexp {^(rx_data|rx_frame)(\[\d+\])?$} [[$iterm getMTerm] getName]]} continue
    set port_net [$iterm getNet]
    set port_name [$port_net getName]
    regexp {^([a-z_]+\d)(\[\d+\])?$} $port_name -> base bit
    set lane_net [odb::dbNet_create $block "${base}_lane$bit"]
    set buffer [odb::dbInst_create $block $lane_buffer_master "${base}_buffer$bit"]
    [$buffer findITerm A] connect $port_net
    $iterm disconnect
    $iterm connect $lane_net
    [$buffer findITerm Y] connect $lane_net
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    set row_y [expr {[$core_box yMin] + [on_rows [expr {($pin_y - [$core_box yMin]) / double($dbu)}]]}]
    if {$row_y > $pin_y} {
      set row_y [expr {$row_y - round($row_height * $dbu)}]
    }
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == $row_y} {
        $buffer setOrient [$row getOrient]
        break
      }
    }
    $buffer setLocation [expr {[$core_box xMin] + $tap_width}] $row_y
    $buffer setPlacementStatus FIRM
    incr lane_buffers
  }
}
puts "MACRO $lane_buffers lane buffers in the west column"

# Lane, clock and reset pins of each port on the west edge, level with the partition pins
set port 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(rx_data|rx_frame|rx_clk|rx_rst_n)(\[\d+\])?$} $name -> base bit]} continue
    set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0 / $dbu}]
    place_pin -pin_name "$base$port$bit" -layer $pin_layer_horizontal -location [list 0 $y] \
      -pin_size {0.24 0.024} -force_to_die_boundary
  }
  incr port
}

# Decoder links on the east edge, link 0 to the north, each in a separate quarter
set quarter [expr {$die_height / 4.0}]
for {set link 0} {$link < 4} {incr link} {
  set top [expr {$die_height - $link * $quarter}]
  set_io_pin_constraint -region right:[expr {$top - $quarter}]-$top \
    -pin_names [get_ports [list dec_valid$link dec_ready$link "dec_data$link\[*\]"]]
}

# core_clk at the middle of the north edge, the strobe, register port and resets around it, and
# the scan pins on the south edge
set track_offset 0.012
set track_pitch 0.048
set centre_x [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $centre_x $die_height] \
  -pin_size {0.024 0.24} -force_to_die_boundary
set_io_pin_constraint -region top:* -pin_names [get_ports {round_strobe cfg_clk cfg_rst_n core_rst_n reg_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_* test_mode}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.288
