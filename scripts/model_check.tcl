# Partition timing model against its routed netlist

source flow/lib/platform.tcl
suppress_msg 1212

proc stop {message} {
  puts "FAIL model_check: $message"
  exit 1
}

set corner [string toupper $::env(MODEL_CORNER)]
set netlist $::env(RX_PORT_NETLIST)
set spef $::env(RX_PORT_SPEF)
set model $::env(RX_PORT_MODEL)
set load $::env(MODEL_LOAD)
if {$corner ni {SS TT FF}} {
  stop "MODEL_CORNER is $corner, not SS, TT or FF"
}
foreach file [list $netlist $spef $model constraints/rx_port.sdc] {
  if {![file readable $file]} {
    stop "$file not found"
  }
}
puts "== rx_port at $corner: $model against $netlist with $spef"

# Read a Liberty model into its header, pins, timing groups and table templates. Stop on any line
# that is not a group, an attribute or a closing brace, to avoid losing the arcs of a model that
# the reader does not follow.
proc read_model {file} {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel

  set stack {}
  set pins {}
  set arcs {}
  set header {}
  set templates [dict create scalar {}]
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
      continue
    }
    if {$line eq "\}"} {
      if {![llength $stack]} {
        error "line $number closes a group that is not open"
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set type [dict get $group type]
      set parent_type [expr {[llength $stack] ? [dict get [lindex $stack end] type] : ""}]

      # Keep tables on their timing group, timing groups on their pin
      if {$parent_type eq "timing"} {
        set timing [lindex $stack end]
        dict set timing tables $type $group
        lset stack end $timing
      } elseif {$type eq "timing"} {
        set pin ""
        foreach outer $stack {
          if {[dict get $outer type] eq "pin"} {
            set pin [dict get $outer name]
          }
        }
        if {$pin eq ""} {
          error "timing group that ends on line $number is outside a pin"
        }
        dict set group pin $pin
        lappend arcs $group
      } elseif {$type eq "pin"} {
        set capacitance 0.0
        if {[dict exists $group attributes capacitance]} {
          set capacitance [dict get $group attributes capacitance]
        }
        dict set pins [dict get $group name] $capacitance
      } elseif {$type eq "lu_table_template"} {
        dict set templates [dict get $group name] $group
      } elseif {$type eq "library"} {
        dict set header name [dict get $group name]
      }
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> type name]} {
      lappend stack [dict create type $type name $name attributes {} tables {}]
      if {$type eq "cell"} {
        dict set header cell $name
      }
      continue
    }
    if {[regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $line -> name value]} {
      if {![llength $stack]} {
        error "line $number is outside the library"
      }
      set value [string trim $value \"]
      set group [lindex $stack end]
      dict set group attributes $name $value
      lset stack end $group
      if {[llength $stack] == 1} {
        dict set header $name $value
      }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value]} {
      if {![llength $stack]} {
        error "line $number is outside the library"
      }
      set group [lindex $stack end]
      dict set group attributes $name $value
      lset stack end $group
      if {[llength $stack] == 1} {
        dict set header $name $value
      }
      continue
    }
    error "line $number not read: $line"
  }
  if {[llength $stack]} {
    error "the model ends inside [dict get [lindex $stack end] type] [dict get [lindex $stack end] name]"
  }
  return [dict create header $header pins $pins arcs $arcs templates $templates]
}

# Return a table's numbers as a list of rows
proc table_numbers {text} {
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} $text] {
    set numbers {}
    foreach number [split [string trim $row \"] ,] {
      set number [string trim $number]
      if {![string is double -strict $number]} {
        error "$number in a table is not a number"
      }
      lappend numbers $number
    }
    lappend rows $numbers
  }
  return $rows
}

# Interpolate along one axis, extrapolating past its ends as a timer does
proc interpolate {axis numbers x} {
  if {[llength $axis] != [llength $numbers]} {
    error "table of [llength $numbers] values on an axis of [llength $axis]"
  }
  if {[llength $axis] == 1} {
    return [lindex $numbers 0]
  }
  set i 0
  while {$i < [llength $axis] - 2 && $x > [lindex $axis [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr {$i + 1}]]
  set y0 [lindex $numbers $i]
  set y1 [lindex $numbers [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Evaluate a table at the output load and with ideal input and clock slews, as the netlist is
# timed without port drivers
proc table_value {templates table load} {
  set template_name [dict get $table name]
  if {![dict exists $templates $template_name]} {
    error "table template $template_name not defined"
  }
  set template [dict get $templates $template_name]
  set values [table_numbers [dict get $table attributes values]]
  if {$template_name eq "scalar"} {
    if {[llength $values] != 1 || [llength [lindex $values 0]] != 1} {
      error "scalar table with [llength [join $values]] values"
    }
    return [lindex $values 0 0]
  }
  set points {}
  foreach axis {1 2} {
    if {![dict exists $template attributes variable_$axis]} {
      continue
    }
    set variable [dict get $template attributes variable_$axis]
    if {[dict exists $table attributes index_$axis]} {
      set index [join [table_numbers [dict get $table attributes index_$axis]]]
    } else {
      set index [join [table_numbers [dict get $template attributes index_$axis]]]
    }
    switch $variable {
      total_output_net_capacitance {set x $load}
      input_net_transition - related_pin_transition - constrained_pin_transition {set x 0.0}
      default {error "table variable $variable not known"}
    }
    lappend points [list $index $x]
  }
  if {[llength $points] == 1} {
    lassign [lindex $points 0] index x
    return [interpolate $index [join $values] $x]
  }
  if {[llength $points] == 2} {
    lassign [lindex $points 0] rows_index row_x
    lassign [lindex $points 1] columns_index column_x
    set column {}
    foreach row $values {
      lappend column [interpolate $columns_index $row $column_x]
    }
    return [interpolate $rows_index $column $row_x]
  }
  error "table $template_name has [llength $points] axes"
}

# Read the model
if {[catch {read_model $model} contents]} {
  stop "cannot read $model: $contents"
}
set header [dict get $contents header]
set templates [dict get $contents templates]
foreach {name wanted} [list name rx_port_[string tolower $corner] cell rx_port time_unit 1ps \
    capacitive_load_unit 1,fF] {
  set found [expr {[dict exists $header $name] ? [string map {" " ""} [dict get $header $name]] : "none"}]
  if {$found ne $wanted} {
    stop "$model gives $name $found, not $wanted"
  }
}
puts "model: library [dict get $header name], nominal [dict get $header nom_voltage] V and\
  [dict get $header nom_temperature] C, [llength [dict get $contents arcs]] timing groups"

# Collect the model figures by pin, check and clock edge, each for a rising and a falling pin
set kinds {
  setup_rising {setup rise rise_constraint fall_constraint}
  setup_falling {setup fall rise_constraint fall_constraint}
  hold_rising {hold rise rise_constraint fall_constraint}
  hold_falling {hold fall rise_constraint fall_constraint}
  rising_edge {output rise cell_rise cell_fall}
  falling_edge {output fall cell_rise cell_fall}
}
set clock_tree_arcs 0
foreach arc [dict get $contents arcs] {
  set pin [dict get $arc pin]
  set attributes [dict get $arc attributes]
  set type [expr {[dict exists $attributes timing_type] ? [dict get $attributes timing_type] : "combinational"}]
  if {$type in {min_clock_tree_path max_clock_tree_path}} {
    incr clock_tree_arcs
    continue
  }
  if {![dict exists $kinds $type]} {
    stop "$model has a $type arc on $pin, which this check does not compare"
  }
  lassign [dict get $kinds $type] kind edge rise_table fall_table
  set clock [dict get $attributes related_pin]

  # Read an output table at the load plus the pin capacitance. A timer adds that capacitance,
  # which stands for the partition output wire, to the net at the top.
  set pin_load $load
  if {$kind eq "output"} {
    set pin_load [expr {$load + [dict get $contents pins $pin]}]
  }
  set key [list $pin $kind $clock $edge]
  foreach {transition table} [list rise $rise_table fall $fall_table] {
    if {![dict exists $arc tables $table]} {
      stop "$model has no $table in the $type arc of $pin"
    }
    if {[catch {table_value $templates [dict get $arc tables $table] $pin_load} value]} {
      stop "$model, $table of $pin: $value"
    }
    if {[info exists model_value($key,$transition)]} {
      stop "$model has two $type arcs on $pin from $clock"
    }
    set model_value($key,$transition) $value
  }
  set keys($key) 1
}
puts "model: $clock_tree_arcs clock tree arcs left out of the comparison"

# Load the routed partition at this corner alone
foreach file [cell_libs $corner] {
  read_liberty $file
}
read_verilog $netlist
link_design rx_port
read_spef $spef

# Read the constraints as the timing model is written: without port drivers, with propagated
# clocks, and with the output load fixed at the load that the model is read at
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/rx_port.sdc
set_load $load [all_outputs]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    continue
  }
  if {$direction eq "input"} {
    lappend inputs $name
  } elseif {$direction eq "output"} {
    lappend outputs $name
  } else {
    stop "port $name is $direction"
  }
}
puts "netlist: [llength $inputs] inputs, [llength $outputs] outputs, clocks on [join $clock_ports {, }]"

# Return the capture clock and edge of a path end, or nothing for a max delay end, which names
# no clock edge
proc capture_edge {end} {
  set edge [$end target_clk_edge]
  if {$edge eq "NULL"} {
    return {}
  }
  return [list [get_name [$edge clock]] [dict get {^ rise v fall} [$edge transition]]]
}

# Find the setup and hold requirement of each input at its pin, from the worst path to each flop
# that it reaches. Setup is the data delay from the pin minus the capture clock delay plus the
# setup time of the flop, and hold is the reverse. The delay counts from the pin, whatever its
# input delay.
proc input_requirements {pass} {
  global inputs
  upvar #0 requirement_$pass requirement
  foreach port $inputs {
    foreach transition {rise fall} {
      foreach check {max min} {
        set found($check) {}
        foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $check \
            -group_path_count 100000 -endpoint_path_count 4] {
          if {!([$end is_check] || [$end is_path_delay])} {
            continue
          }
          set start [[$end path] start_path]
          set delay [sta::time_sta_ui [expr {[$end data_arrival_time] - [$start arrival]}]]
          set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
          set margin [sta::time_sta_ui [$end margin]]
          if {$check eq "max"} {
            set value [expr {$delay - $clock_delay + $margin}]
          } else {
            set value [expr {$clock_delay + $margin - $delay}]
          }
          lappend found($check) [list [get_full_name [$end pin]] [capture_edge $end] $value]
        }
      }

      # Take a max delay end's clock edge from the hold check at the same flop, since a reset
      # path is held to a max delay instead of its setup check. A max delay end with no check
      # beside it lies on a gate that case analysis blocks, and the model leaves it out too.
      foreach hold $found(min) {
        set hold_edge([lindex $hold 0]) [lindex $hold 1]
      }
      foreach {check kind} {max setup min hold} {
        foreach entry $found($check) {
          lassign $entry flop_pin edge value
          if {$edge eq "" && [info exists hold_edge($flop_pin)]} {
            set edge $hold_edge($flop_pin)
          }
          if {$edge eq ""} {
            lappend ::unclocked_ends "$port to $flop_pin"
            continue
          }
          set key [list $port $kind {*}$edge]
          set ::keys($key) 1
          if {![info exists requirement($key,$transition)] || $value > $requirement($key,$transition)} {
            set requirement($key,$transition) $value
          }
        }
      }
      array unset hold_edge
    }
  }
}

# Time the inputs first with the derates of the constraints, which the model leaves out, then without
set unclocked_ends {}
input_requirements derated
set_timing_derate -early 1.0
set_timing_derate -late 1.0
input_requirements plain
foreach end [lsort -unique $unclocked_ends] {
  puts "netlist: max delay end without a check left out, $end"
}

# Find each output's clock-to-output delay, from the launching clock edge at its pin
foreach port $outputs {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach edge {rise fall} edge_time [$clock waveform] {
      foreach transition {rise fall} {
        set ends [find_timing_paths -${edge}_from $clock -${transition}_to [get_ports $port] \
          -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
          continue
        }
        set key [list $port output $clock_name $edge]
        set keys($key) 1
        set requirement_plain($key,$transition) \
          [sta::time_sta_ui [expr {[[lindex $ends 0] data_arrival_time] - $edge_time}]]
      }
    }
  }
}

# Print each model figure beside the netlist figure
set model_pins [dict keys [dict get $contents pins]]
foreach port [concat $inputs $outputs] {
  set found 0
  foreach key [lsort [array names keys]] {
    if {[lindex $key 0] ne $port} {
      continue
    }
    set found 1
    set fields [list ARC $corner {*}$key]
    foreach transition {rise fall} {
      set model_figure [expr {[info exists model_value($key,$transition)] ? \
        [format %.2f $model_value($key,$transition)] : "-"}]
      set netlist_figure [expr {[info exists requirement_plain($key,$transition)] ? \
        [format %.2f $requirement_plain($key,$transition)] : "-"}]
      lappend fields $transition $model_figure $netlist_figure
    }
    set ocv -
    if {[lindex $key 1] in {setup hold}} {
      foreach transition {rise fall} {
        if {[info exists requirement_derated($key,$transition)] && [info exists requirement_plain($key,$transition)]} {
          set share [expr {$requirement_derated($key,$transition) - $requirement_plain($key,$transition)}]
          if {$ocv eq "-" || $share > $ocv} {
            set ocv $share
          }
        }
      }
      if {$ocv ne "-"} {
        set ocv [format %.2f $ocv]
      }
    }
    lappend fields ocv $ocv
    puts [join $fields " "]
  }
  if {!$found} {
    puts "NONE $corner $port [expr {$port in $model_pins ? "model-pin" : "no-model-pin"}]"
  }
}

# Match model pins with netlist ports
foreach pin $model_pins {
  if {$pin ni $inputs && $pin ni $outputs && $pin ni $clock_ports && $pin ni {VDD VSS}} {
    puts "UNKNOWN $corner $pin is a model pin but no port of the netlist"
  }
}
foreach port [concat $inputs $outputs $clock_ports] {
  if {$port ni $model_pins} {
    puts "UNKNOWN $corner $port is a port of the netlist but no model pin"
  }
}
puts "DONE"
