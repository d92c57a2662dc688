# Netlist and estimated parasitics of a placed level

source flow/lib/platform.tcl
set level $::env(ESTIMATE_LEVEL)
set database $::env(ESTIMATE_DB)
set prefix $::env(ESTIMATE_OUT)
source flow/$level/setup.tcl
source $platform_dir/liberty_suppressions.tcl

# Read the views and the database
read_lef $tech_lef
foreach lef [concat $cell_lefs [dict get $macro_views lef]] {
  read_lef $lef
}
foreach file [concat [cell_libs SS] [dict get $macro_views slow]] {
  read_liberty $file
}
read_db $database
puts "ESTIMATE $level read $database"

# Load the constraints so that clock nets get the clock wire model. Clock wires are taken on M5,
# as in the clock tree stage, to keep these figures comparable with the flow figures.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file

# Rename each net that shares its name with an instance. The estimated SPEF names internal nodes
# net:index, and a reader takes such a node for a pin of that instance and drops the parasitics.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  puts "ESTIMATE net $name renamed $new_name, since an instance has its name"
}

# Write the netlist and the placement estimate of the wires
write_verilog $prefix.v
estimate_parasitics -placement -spef_file $prefix.spef
foreach file [list $prefix.v $prefix.spef] {
  if {![file exists $file] || [file size $file] == 0} {
    error "$file was not written"
  }
}
puts "ESTIMATE $level wrote $prefix.v and $prefix.spef"
