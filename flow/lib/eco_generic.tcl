# Generic netlist of the RTL, for the ECO's register comparison
# The comparison runs before technology mapping, because ABC maps the flat top as a whole and a
# local change reshapes its mapping of unrelated logic.

yosys -import
source flow/lib/platform.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl

# Elaborate as synthesis does
set slang_args [list --threads $::env(THREADS) --ignore-assertions --top $top]
foreach module [dict keys $black_boxes] {
  lappend slang_args --blackboxed-module $module
}
foreach file [concat [cell_libs SS] $macro_libs] {
  read_liberty -lib $file
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
synth -top $top -flatten -noabc
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}
write_json $::env(JSON)
