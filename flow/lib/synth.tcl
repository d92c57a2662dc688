# Synthesis

yosys -import
source flow/lib/platform.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set out $::env(OUT)
file mkdir $out

# Read cell and SRAM views as black boxes
foreach file [concat [cell_libs SS] $macro_libs] {
  read_liberty -lib $file
}

# Elaborate the RTL
set slang_args [list --threads $::env(THREADS) --ignore-assertions --top $top]
foreach module [dict keys $black_boxes] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis, flat
synth -top $top -flatten -noabc
opt -purge

# Name each flop after its register, so that later steps can find synchronizer stages
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops, then logic
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach file $map_libs {
  lappend liberty_args -liberty $file
}
abc -D $clock_period -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean

# Drop the parameters of the hardened blocks, which keep their module defaults, because the
# netlist reader of the later steps takes no parameters
dict for {module parameters} $black_boxes {
  foreach parameter $parameters {
    setparam -unset $parameter t:$module
  }
}

# Tie constants and buffer feedthroughs
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
opt_clean -purge

# Report cells and area
set stat_args {}
foreach file [concat [cell_libs SS] $macro_libs] {
  lappend stat_args -liberty $file
}
tee -q -o $out/1_synth.stat stat {*}$stat_args
set report [read [open $out/1_synth.stat]]
regexp -line {^\s+(\d+)\s+\S+\s+cells$} $report -> cells
regexp {Chip area for (?:top )?module[^:]*:\s+([\d.]+)} $report -> area
set flops 0
foreach {match count} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+DFF[HL]QNx\d_} $report] {
  incr flops $count
}
puts "SYNTH $level cells $cells area_um2 $area flops $flops"

write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
