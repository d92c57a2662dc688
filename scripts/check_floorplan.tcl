# Floorplan check

source flow/lib/netlist.tcl
set passed 0
set failed 0
proc check {name condition {detail ""}} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
    puts "PASS $name"
  } else {
    incr ::failed
    puts "FAIL $name $detail"
  }
}

# Read the flow settings of a level in a separate interpreter
proc settings {level} {
  set reader [interp create]
  $reader eval [list set ::env(FLOW_HOME) $::env(FLOW_HOME)]
  $reader eval {source flow/lib/platform.tcl}
  $reader eval [list source flow/$level/setup.tcl]
  return $reader
}

# Settings of both levels
puts "== settings"
set rx_port [settings rx_port]
check "rx_port utilization is 58%" {[$rx_port eval {set utilization}] == 0.58}
check "rx_port outline is 1.5:1" {[$rx_port eval {set aspect}] == 1.5}
check "rx_port routes on M5 at most" {[$rx_port eval {set max_layer}] eq "M5"}
check "rx_port supply pins are on M5" {[$rx_port eval {set grid_pin_layer}] eq "M5"}
set sgu_top [settings sgu_top]
check "sgu_top utilization is 52%" {[$sgu_top eval {set utilization}] == 0.52}
check "sgu_top outline is 1.5:1" {[$sgu_top eval {set aspect}] == 1.5}
check "sgu_top routes on M7 at most" {[$sgu_top eval {set max_layer}] eq "M7"}
check "sgu_top supply pins are on M7" {[$sgu_top eval {set grid_pin_layer}] eq "M7"}
foreach name {partition_channel write_channel difference_gap bank_gap} {
  set value [$sgu_top eval [list set $name]]
  check "sgu_top $name of $value um is 12 um at most" {$value <= 12.0}
}
check "sgu_top SRAM gaps are 2 um" {[$sgu_top eval {set bank_gap}] == 2.0}

# Placed database
set database $::env(FLOORPLAN_DB)
set level $::env(LEVEL)
puts "== $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set reader [settings $level]

# Utilization of cells, taps and macros over the core, and the outline
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
set target [$reader eval {set utilization}]
check [format "utilization %.1f%% is within 8 points above %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]] \
  {$utilization >= $target - 0.01 && $utilization <= $target + 0.08}
if {$level eq "rx_port"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  check [format "outline %.2f:1 is wider than tall at 1.5:1" $ratio] {abs($ratio - 1.5) < 0.03}
} else {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  check [format "outline 1:%.2f is taller than wide at 1:1.5" $ratio] {abs($ratio - 1.5) < 0.03}
}

# Check each signal pin against the edge for its name
proc edge_of {bterm} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  return inside
}
if {$level eq "rx_port"} {
  set sides {
    {^(rx_data|rx_frame|rx_clk|rx_rst_n)} west
    {^(wq_|ev_|core_clk|core_rst_n)} east
    {^(scan_|test_mode)} south
  }
} else {
  set sides {
    {^(rx_data|rx_frame|rx_clk|rx_rst_n)} west
    {^dec_} east
    {^(core_clk|round_strobe|cfg_clk|cfg_rst_n|core_rst_n|reg_)} north
    {^(scan_|test_mode)} south
  }
}
set misplaced {}
set max_layer [[[$block getTech] findLayer [$reader eval {set max_layer}]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach {pattern side} $sides {
    if {[regexp $pattern $name] && [edge_of $bterm] ne $side} {
      lappend misplaced "$name on [edge_of $bterm], not $side"
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_layer} {
        lappend high $name
      }
    }
  }
}
check "every signal pin is on its edge" {![llength $misplaced]} [join $misplaced ", "]
check "no signal pin lies above [$reader eval {set max_layer}]" {![llength $high]} [join $high ", "]

# Supply pins on the grid's pin layer
set pin_layer [$reader eval {set grid_pin_layer}]
set wrong {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend wrong "$name has no pin"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer} {
        lappend wrong "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
check "supply pins are on $pin_layer" {![llength $wrong]} [lsort -unique $wrong]

# Partition keep-outs of the capture column and the rx_clk region
if {$level eq "rx_port"} {
  set column {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match HB* $master]} {
      lappend column $inst
    } elseif {[string match SDF* $master]} {
      foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match HB* [[[$iterm getInst] getMaster] getName]]} {
          lappend column $inst
        }
      }
    }
  }
  set loose {}
  foreach inst $column {
    if {![$inst isFixed] || [[$inst getBBox] xMax] > [$core xMin] + 3 * $dbu} {
      lappend loose [$inst getName]
    }
  }
  check "[llength $column] capture cells fixed within 3 um of the west core edge" \
    {[llength $column] == 34 * 5 && ![llength $loose]} "[llength $column] found, loose: [lrange $loose 0 4]"
  set region [$block findRegion rx_clk_domain]
  check "rx_clk domain region spans the west edge, a fifth to two fifths of the core wide" \
    {$region ne "NULL" && [set box [lindex [$region getBoundaries] 0]] ne "" && [$box xMin] == [$core xMin] &&
     [$box yMin] == [$core yMin] && [$box yMax] == [$core yMax] &&
     [$box getDX] >= [$core dx] / 5 && [$box getDX] <= 2 * [$core dx] / 5}
}

# Top macros: orientation and channels
if {$level eq "sgu_top"} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set banks_x {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      lappend banks_x [[$inst getBBox] xMin]
    }
  }
  set west_x [tcl::mathfunc::min {*}$banks_x]
  set turned {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    switch $master {
      rx_port { set expected R0 }
      fakeram7_256x32 { set expected [expr {[[$inst getBBox] xMin] == $west_x ? "R0" : "MY"}] }
      fakeram_32x46 { set expected MY }
    }
    if {$orient ne $expected} {
      lappend turned "[$inst getName] $orient, not $expected"
    }
  }
  check "[llength $macros] macros face the data flow" {![llength $turned]} [join $turned ", "]

  # Find the widest gap between a macro and its nearest neighbor on either axis
  set widest 0
  foreach inst $macros {
    set box [$inst getBBox]
    set nearest {}
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] && [$other_box xMin] >= [$box xMax]} {
        lappend nearest [expr {[$other_box xMin] - [$box xMax]}]
      }
      if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] && [$other_box yMin] >= [$box yMax]} {
        lappend nearest [expr {[$other_box yMin] - [$box yMax]}]
      }
    }
    foreach gap $nearest {
      if {$gap == [tcl::mathfunc::min {*}$nearest]} {
        set widest [expr {max($widest, $gap)}]
      }
    }
  }
  check [format "channels between macros are %.2f um wide at most, within 12 um" [expr {double($widest) / $dbu}]] \
    {$widest <= 12 * $dbu}
}

# Follow each scan chain through the buffers that repair may have put between two of its flops
proc next_on_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 30 && [llength $frontier]} {incr depth} {
    set buffers {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [$master getName]]} {
          return [$iterm getInst]
        }
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
          lappend buffers [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $buffers
  }
  return NULL
}

proc reaches_port {net name} {
  set frontier [list $net]
  for {set depth 0} {$depth < 30 && [llength $frontier]} {incr depth} {
    set buffers {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend buffers [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $buffers
  }
  return 0
}
set chains [$reader eval {set scan_chains}]
set on_chain 0
dict for {domain index} $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set count 0
  set last ""
  set strays {}
  while {1} {
    set next [next_on_chain $net]
    if {$next eq "NULL" || $count > 100000} break
    incr count
    set last [$next getName]
    if {[clock_source [$next findITerm CLK]] ne $domain} {
      lappend strays [$next getName]
    }
    set net [[$next findITerm QN] getNet]
  }
  set reaches_out [reaches_port $net "scan_out\[$index\]"]
  check "scan chain $index ($domain) has $count flops of its domain and reaches scan_out\[$index\]" \
    {$count > 0 && $reaches_out && ![llength $strays]} "strays: [lrange $strays 0 4]"
  check "scan chain $index does not end on a synchronizer's first stage" {![string match {*stage\[0\]_reg} $last]} $last
  incr on_chain $count
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check "all $scan_flops scan flops are on a chain" {$on_chain == $scan_flops} "$on_chain on chains"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
