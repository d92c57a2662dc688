# Timing ECO on the routed block

source flow/lib/common.tcl
source flow/lib/eco_routing.tcl
set ::clock_tree_built 1
set input $out/7_route.odb
set spef $out/7_2_timing.in.spef

# Rename the cells that share a name with a net, as fill does, since SPEF keeps both in one
# namespace. Without it the parasitics read back missed nets, and the top's extracted core_clk
# insertion came out at 384 to 459 ps against 471 to 587 ps after fill (run 36).
proc rename_cells {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename "[$inst getName]_cell"
    }
  }
}

# A child session extracts the routed block, since extraction changes the database it runs on and
# drops the router's patches
if {[info exists ::env(ECO_EXTRACT)]} {
  open_stage $input
  rename_cells
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}
set ::env(ECO_EXTRACT) 1
exec openroad -no_init -no_splash -exit flow/lib/timing_eco.tcl >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT)

open_stage $input
rename_cells
read_corner_spef $spef
foreach budgets {eco_input_hold eco_input_setup} {
  if {[info exists $budgets]} {
    dict for {port options} [set $budgets] {
      eval set_input_delay $options [list [get_ports $port]]
    }
  }
}
if {[info exists eco_reset_hold]} {
  dict for {port options} $eco_reset_hold {
    unset_path_exceptions -hold -from [get_ports $port]
    eval set_input_delay $options [list [get_ports $port]]
  }
}
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
report_clocks timing_start
report_stage timing_start
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_wns >= 0 && $hold_wns >= $eco_hold_margin} {
  puts [format "STAGE %s timing eco: setup %.1f ps and hold %.1f ps met, nothing to repair" $level $setup_wns \
    $hold_wns]
  file copy -force $out/7_route.drc.rpt $out/7_2_timing.drc.rpt
  write_db $out/7_2_timing.odb
  exit
}

# Each cell's place and master before the repair, to find the nets that it touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Buffer the partition input pins that the level names, each next to its pin, so that the
# partition model's setup, which holds for a sharp edge at the pin, also holds on the routed top
if {[info exists partition_pin_buffers]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach name $partition_pin_buffers {
    set slash [string first / $name]
    set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm \
      [string range $name [expr {$slash + 1}] end]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # Without names the command crashed (signal 11 in dbBlock::makeNewInstName, trial 64)
    insert_buffer -buffer_cell $partition_pin_buffer_cell -load_pins [get_pins $name] -location [list $x $y] \
      -buffer_name partition_pin_buffer -net_name partition_pin_net
    puts [format "STAGE %s timing eco: buffer at %s (%.2f, %.2f um)" $level $name $x $y]
  }
}

# Repair on the extracted wires of the nets that the repair leaves alone. The placement's padding
# still holds, so the legalizer finds room for new and larger cells as it did after global routing.
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
join_regions
legalize
report_stage timing_repair

# Count the new, moved and resized cells
set new 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new
  } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr moved
  }
}

# Drop every routed wire and route the block again from its repaired placement. Kept wires broke
# the router twice in run 36: those on moved cells no longer reached their pins (DRT-0206), and
# with only those dropped, pins whose nets kept their wires had no access point (DRT-1231).
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "STAGE $level timing eco: $new new cells, $moved moved or resized, $dropped nets to route again"

# Holding the untouched nets and routing the rest alone, as the routing ECO does, crashed the
# router while it wrote back the new cells' pin access (signal 11 in dbITerm::setAccessPoint, in
# run 36 and in a trial on the partition).
global_route -congestion_iterations 100 -congestion_report_file $out/7_2_timing.congestion.rpt -verbose
detailed_route -output_drc $out/7_2_timing.drc.rpt -droute_end_iter $timing_eco_end_iteration -verbose 1
puts "STAGE $level timing eco drc [marker_count $out/7_2_timing.drc.rpt]"
write_db $out/7_2_timing.odb
