# Repair ECO on the routed block: slew, setup and hold on the extracted wires of its last route
#
# The stage buffers the nets whose extracted slew lies within repair_eco_margin percent of the
# limit, repairs setup to repair_eco_setup_margin and hold to repair_eco_hold_margin, with the
# level's input budgets. Only the new and resized cells move. The block is then routed again in
# detail along the input's global-route guides, and only the nets that the repair changed get new
# guides, so that the new wires run where the extracted ones did.

source flow/lib/common.tcl
source flow/lib/eco_routing.tcl
source flow/$level/setup_repair.tcl
set ::clock_tree_built 1
set input $out/$repair_eco_input
set spef $out/7_2_repair.in.spef

# A child session extracts the routed block, since extraction changes the database it runs on and
# drops the router's patches. The input's cells already have names apart from its nets.
if {[info exists ::env(REPAIR_EXTRACT)]} {
  open_stage $input
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}
set ::env(REPAIR_EXTRACT) 1
exec openroad -no_init -no_splash -exit flow/lib/repair_eco.tcl >@ stdout 2>@ stderr
unset ::env(REPAIR_EXTRACT)

open_stage $input
read_corner_spef $spef
# The input budgets of the timing ECO, and the reset pins timed for hold as in shift
dict for {port options} $eco_input_hold {
  eval set_input_delay $options [list [get_ports $port]]
}
dict for {port options} $eco_reset_hold {
  unset_path_exceptions -hold -from [get_ports $port]
  eval set_input_delay $options [list [get_ports $port]]
}
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
report_stage repair_start
with_output_to_variable slew_report {report_check_types -max_slew -violators}
puts "STAGE $level repair eco: [regexp -all -line {VIOLATED} $slew_report] slew violations before repair"

# Drop every routed wire and keep the guides. The global router starts from the guides, marks the
# nets that the repair changes, and routes only those again when it ends.
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
global_route -start_incremental

# Each cell's place and master before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on the extracted wires
repair_design -slew_margin $repair_eco_margin -cap_margin $repair_eco_margin
repair_timing -setup -setup_margin $repair_eco_setup_margin -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $repair_eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
global_connect

# Legalize the new and resized cells around all others, which are locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_regions
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the new and changed cells
set new 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new
  } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
report_stage repair

# Route the changed nets globally, and the whole block in detail along the guides
global_route -end_incremental -congestion_report_file $out/7_2_repair.congestion.rpt
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "$unguided signal nets have no guide after the incremental global route"
}
puts "STAGE $level repair eco: $new new cells, $changed moved or resized, $dropped nets to route again"
detailed_route -output_drc $out/7_2_repair.drc.rpt -droute_end_iter $timing_eco_end_iteration -verbose 1
puts "STAGE $level repair eco drc [marker_count $out/7_2_repair.drc.rpt]"
write_db $out/7_2_repair.odb
