# Checks on the globally placed database

source flow/lib/common.tcl
open_stage $out/4_global.odb
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

# Check that each endpoint is constrained
check_setup -verbose > $out/ci_check_setup.rpt
set report [open $out/ci_check_setup.rpt]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
  puts $findings
  lappend failures "check_setup reports unconstrained or unclocked objects"
}

# Check that each macro is placed, inside the core and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "CI [llength $macros] macros checked"

# Check that each supply pin is on a supply net and each supply net is one connected grid. The
# grid is checked without the cells, because they are not legal yet.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid on $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CI global placement checks passed"
