# OpenROAD session

source flow/lib/platform.tcl
set level $::env(LEVEL)
set out $::env(OUT)
# Read the settings of the level in stage order. The stamp of each stage hashes the files up to
# that stage, and a routing setting therefore reruns routing alone.
source flow/$level/setup.tcl
source flow/$level/setup_place.tcl
source flow/$level/setup_route.tcl
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# The kit's RVT SIMPLE library at FF gives XOR, XNOR and HA cells other arcs than at SS
# (STA-1111). Silence the warning to keep SDC warnings visible, because mapping does not use
# those cells in RVT.
suppress_message STA 1111

# The SRAMs have a typical view only, read once for both corners. The second read of the same
# library is expected (STA-1140).
suppress_message STA 1140

# Read timing views at the slow and fast corners
define_corners slow fast
foreach file [concat [cell_libs SS] [dict get $macro_views slow]] {
  read_liberty -corner slow $file
}
foreach file [concat [cell_libs FF] [dict get $macro_views fast]] {
  read_liberty -corner fast $file
}

# Open a saved stage with its constraints and wire models
proc open_stage {database} {
  read_db $database
  source $::platform_dir/setRC.tcl
  read_sdc $::sdc_file
  set_dont_use $::dont_use
  set_max_fanout $::max_fanout [current_design]
  set_placement_padding -global -right $::cell_padding
}

# Read a SPEF for each corner. Read once without a corner, the parasitics gave the fast corner
# other delays than a session with the fast corner alone: on the final top of run 55, core_clk
# reached dec_valid0_reg at FF 5.3 ps earlier (339.4 ps against 344.7 ps, the arrival in sign-off
# too), and the flow read hold there at +3.5 ps where sign-off read -0.95 ps. Read for each corner,
# the flow's delays on that path equal those of the session with the fast corner alone.
proc read_corner_spef {file} {
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

# Legalize with the fixed cells unpadded, since the lanes' delay lines and the clock spines abut
# by design
proc legalize {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      dpl::set_padding_inst $inst 0 0
    }
  }
  detailed_placement
}

# Print setup and hold slack with the design's size
proc report_stage {stage} {
  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  set area 0.0
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "STAGE %s %s wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f cells %d area_um2 %.1f slvt_pct %.1f" \
    $::level $stage [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold_wns] \
    $cells $area [expr {100.0 * $slvt / $cells}]]
}

# Print each clock's insertion and skew at the register clock pins, at both corners
proc report_clocks {stage} {
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner {slow fast} {
      set times [lmap {pin corners} $pins {expr {[dict get $corners $corner] * 1e12}}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "CLOCK %s %s %s insertion mean %.1f min %.1f max %.1f skew %.1f ps, %d sinks" $stage $clock $corner \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}] [llength $times]]
    }
  }
}

# Let the cells that lie inside a region join its group, since the legalizer treats a region as a
# fence and would push new buffers out of it, away from their loads
proc join_regions {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
        }
      }
    }
  }
}
