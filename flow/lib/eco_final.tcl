# Functional ECO: timing on the extracted wires, fill and the release database
# Extraction drops the router's patches from the database, so the first session times the patch
# and chooses the threshold swaps, and a second session applies them to the routed database, fills
# it and writes it before it extracts again.

source flow/lib/common.tcl
source flow/$level/eco1.tcl
set ::clock_tree_built 1
open_stage $out/9_2_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

if {![info exists ::env(ECO_WRITE)]} {
  # Time the routed patch on its own extraction
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/9_2_route.spef
  read_corner_spef $out/9_2_route.spef
  report_clocks eco1_route
  report_stage eco1_route

  # Swap new cells of setup paths under the target to SLVT, worst first
  # The three flavors share footprints and pins, so a swap keeps the placement and the wires.
  set swaps [dict create]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set paths [find_timing_paths -path_delay max -through [get_pins -of_objects [get_cells ${prefix}_*]] \
      -sort_by_slack -slack_max $eco_setup_target -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
      break
    }
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![string match ${prefix}_* $name]} continue
        set master [[[$block findInst $name] getMaster] getName]
        if {[regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL slvt] && [$db findMaster $slvt] ne "NULL"} {
          replace_cell $name $slvt
          dict set swaps $name $slvt
          incr changed
        }
      }
    }
    puts [format "ECO swap pass %d: %d endpoints under %.1f ps, %d cells swapped, worst %.1f ps" $pass \
      [llength $paths] $eco_setup_target $changed [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {!$changed} {
      break
    }
  }
  puts "ECO cells swapped to SLVT [dict size $swaps]"
  report_stage eco1_swap
  set channel [open $out/9_3_swaps.txt w]
  dict for {name master} $swaps {
    puts $channel "$name $master"
  }
  close $channel

  # Report the worst paths through the new cells
  set new_pins [get_pins -of_objects [get_cells ${prefix}_*]]
  report_checks -path_delay max -corner slow -through $new_pins -group_path_count 5 -fields {slew cap} \
    -format full_clock_expanded > $out/9_3_swap.setup.rpt
  report_checks -path_delay min -corner fast -through $new_pins -group_path_count 5 \
    -format full_clock_expanded > $out/9_3_swap.hold.rpt

  # Write the release database in a session of its own
  set ::env(ECO_WRITE) 1
  exec openroad -no_init -no_splash -exit flow/lib/eco_final.tcl >@ stdout 2>@ stderr
  exit
}

# Apply the swaps, fill the rows again and connect the supplies
set channel [open $out/9_3_swaps.txt]
foreach {name master} [read $channel] {
  replace_cell $name $master
}
close $channel
set_placement_padding -global -right 0
filler_placement -prefix ${prefix}_FILLER_ $fill_cells
global_connect
check_placement -verbose

# Save the database, its DEF and netlist ahead of extraction
write_db $out/8_final.odb
write_def $out/8_final.def
write_verilog $out/8_final.v

# Extract and time the release
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/8_final.spef
read_corner_spef $out/8_final.spef
report_clocks eco1_final
report_stage eco1_final
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $out/8_final.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $out/8_final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/8_final.electrical.rpt
