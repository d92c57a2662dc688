# Netlist to JSON, for the ECO's cone comparison

yosys -import
source flow/lib/platform.tcl
foreach file [concat [cell_libs SS] $macro_libs] {
  read_liberty -lib $file
}
read_verilog $::env(NETLIST)
write_json $::env(JSON)
