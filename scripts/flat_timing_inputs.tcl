# Development inputs for flat timing

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set database $::env(FLAT_DATABASE)
set netlist $::env(FLAT_NETLIST)
set spef [expr {[info exists ::env(FLAT_ESTIMATED_SPEF)] ? $::env(FLAT_ESTIMATED_SPEF) : ""}]

# Read the kit, the SRAM abstracts and, for the top, the partition's abstract
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x32.lef
read_lef $lef_dir/fakeram_32x46.lef
if {[info exists ::env(FLAT_ABSTRACT)]} {
  read_lef $::env(FLAT_ABSTRACT)
}
read_db $database

# Rename each net that shares its name with an instance. The placement estimate names a net's
# inner nodes NET:N, which the timer would read as a pin of that instance.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "renamed $renamed nets that share an instance's name"

# Write the netlist
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "wrote $netlist from $database"

# Estimate wires from the placement when asked. This stands in for extraction only while no
# routed stage exists.
if {$spef ne ""} {
  source flow/lib/platform.tcl
  foreach file [concat [cell_libs SS] $macro_libs] {
    read_liberty $file
  }
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
  puts "wrote $spef, estimated from the placement"
}
