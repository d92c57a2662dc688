# Partition with 40% of its cells in SLVT

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Collect the standard cells that have an SLVT twin and are not SLVT yet
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
  incr cells
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base]} {
    set twin [$db findMaster ${base}SL]
    if {$twin ne "NULL"} {
      lappend candidates [list $inst $twin]
    }
  } elseif {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# Swap cells to SLVT until 40% of them are
foreach candidate $candidates {
  if {$slvt >= 0.40 * $cells} break
  lassign $candidate inst twin
  $inst swapMaster $twin
  incr slvt
}
puts [format "CASE %d of %d cells in SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
write_db $::env(CASE_DB)
