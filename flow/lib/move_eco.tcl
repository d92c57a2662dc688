# Placement ECO on the routed block: move named cells beside a named anchor cell
#
# The level's setup_move.tcl names the input database (move_eco_input) and the moves
# (move_eco_cells), each as {cell anchor offset}: the cell goes into the anchor's row, offset um
# east of the anchor's origin. Each cell must be driven by its anchor or by a cell moved before
# it, so that a move that no longer fits the netlist stops the stage. The moved cells are
# legalized around all others, which are locked meanwhile, and the block is routed again in
# detail along the input's global-route guides, as the repair ECO does.
#
# This stage is not part of the flow that make runs. The cells that flow/sgu_top/setup_move.tcl
# names are those of the top that commit c4e4b24 builds at 14 threads, and the stage and its test
# (tests/move_eco/run.sh) run at that commit.

source flow/lib/common.tcl
source flow/lib/eco_routing.tcl
source flow/$level/setup_move.tcl
set ::clock_tree_built 1
open_stage $out/$move_eco_input
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The cell that drives the net at an instance's first signal input
proc input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          return [[$driver getInst] getName]
        }
      }
    }
  }
  return ""
}

# Check every move against the netlist before anything changes
set moved_names {}
foreach move $move_eco_cells {
  lassign $move name anchor offset
  foreach cell [list $name $anchor] {
    if {[$block findInst $cell] eq "NULL"} {
      error "move ECO: no cell $cell in $move_eco_input"
    }
  }
  set driver [input_driver [$block findInst $name]]
  if {$driver ne $anchor && $driver ni $moved_names} {
    error "move ECO: $name is driven by '$driver', not by $anchor or a moved cell"
  }
  lappend moved_names $name
}

# Drop every routed wire and keep the guides, as the repair ECO does
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -start_incremental

set moved {}
foreach move $move_eco_cells {
  lassign $move name anchor offset
  lassign [[$block findInst $anchor] getLocation] ax ay
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "STAGE %s move eco: %s from (%.2f, %.2f)" $level $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $inst setLocation [expr {$ax + int($offset * $dbu)}] $ay
  lappend moved $inst
}

# Legalize the moved cells around all others, which are locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_regions
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $moved {
  lassign [$inst getLocation] x y
  puts [format "STAGE %s move eco: %s to (%.2f, %.2f)" $level [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Route the moved cells' nets globally, and the whole block in detail along the guides
global_route -end_incremental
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
detailed_route -output_drc $out/7_2_move.drc.rpt -droute_end_iter $timing_eco_end_iteration -verbose 1
puts "STAGE $level move eco drc [marker_count $out/7_2_move.drc.rpt]"
write_db $out/7_2_move.odb
