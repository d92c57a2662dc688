# Timing model at one corner

source flow/lib/platform.tcl
set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# Load one corner alone, because with several loaded all models get the slow clock-to-output
set library [string toupper $::env(VIEW_CORNER)]
set corner [dict get {SS slow TT typical FF fast} $library]
foreach file [concat [cell_libs $library] [dict get $macro_views $corner]] {
  read_liberty $file
}
read_db $out/8_final.odb

# Read the constraints without the port drivers, which the model would otherwise count into
# each arc
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $out/8_final.spef

set view $out/views/${top}_$::env(VIEW_CORNER).lib
write_timing_model -library_name ${top}_$::env(VIEW_CORNER) -cell_name $top $view
puts "VIEW $view"
