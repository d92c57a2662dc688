# Abstract view

source flow/lib/platform.tcl
set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level/setup.tcl
read_db $out/8_final.odb

file mkdir $out/views
write_abstract_lef -bloat_occupied_layers $out/views/$top.lef
puts "VIEW $out/views/$top.lef"
