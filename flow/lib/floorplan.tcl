# Floorplan

source flow/lib/common.tcl
source flow/lib/netlist.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs [dict get $macro_views lef]] {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each functional flop for its scan twin. The reset synchronizers stay plain flops.
set keep [dict create]
foreach inst [reset_synchronizers] {
  dict set keep [$inst getName] 1
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} continue
  if {[dict exists $keep [$inst getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "SCAN swapped $swapped flops, kept [dict size $keep] reset synchronizer flops"
stitch_scan_chains name

# Sum the cell and macro areas after scan
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "AREA cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Outline, pins and fixed objects of the level
source flow/$level/floorplan.tcl

write_db $out/2_floorplan.odb
