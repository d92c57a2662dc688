# Constraints of one mode, written flat for hand-off

source flow/lib/platform.tcl
set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level/setup.tcl
source $platform_dir/liberty_suppressions.tcl

foreach file [concat [cell_libs SS] [dict get $macro_views slow]] {
  read_liberty $file
}
read_db $out/8_final.odb

# Read the mode's constraints as sign-off does, with the clocks propagated
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $sdc_file

file mkdir $out/views
set view $out/views/${top}_$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $view
puts "VIEW $view"
