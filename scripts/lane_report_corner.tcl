# Lane timing at one corner

source flow/lib/platform.tcl
set view $::env(LANE_VIEW)
set corner $::env(LANE_CORNER)
suppress_msg 1212

# Read the cells of this corner, and the SRAMs for the top
foreach file [cell_libs $corner] {
  read_liberty $file
}
if {$view eq "sgu_top"} {
  foreach file $macro_libs {
    read_liberty $file
  }
}

# Link the level, with the partition netlist under each port instance of the top
read_verilog $::env(RX_PORT_NETLIST)
if {$view eq "sgu_top"} {
  read_verilog $::env(SGU_TOP_NETLIST)
  link_design sgu_top
  read_spef $::env(SGU_TOP_SPEF)
  set ports {0 u_port0/ 1 u_port1/ 2 u_port2/ 3 u_port3/}
  foreach {port path} $ports {
    read_spef -path [string trimright $path /] $::env(RX_PORT_SPEF)
  }
} else {
  link_design rx_port
  read_spef $::env(RX_PORT_SPEF)
  set ports {{} {}}
}
puts "LANE_INFO $view $corner linked [llength [get_cells -hierarchical *]] instances"

# Load the functional constraints with propagated clocks
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$view.sdc

# Return the worst path end from a lane pin to a capture flop's D
proc lane_path {pin flop delay} {
  set ends [find_timing_paths -from [get_ports $pin] -to [get_pins $flop/D] -path_delay $delay]
  if {[llength $ends] != 1} {
    error "no $delay path from $pin to $flop/D"
  }
  return [lindex $ends 0]
}

# List each lane pin with its capture flops
set lanes {}
foreach {port path} $ports {
  for {set lane 0} {$lane < 17} {incr lane} {
    set pin [expr {$lane < 16 ? "rx_data$port\[$lane\]" : "rx_frame$port"}]
    foreach edge {rise fall} {
      set flop "${path}u_capture.${edge}_q\\\[$lane\\\]_reg"
      if {![llength [get_cells -quiet $flop]]} {
        error "capture flop $flop not found"
      }
      lappend lanes [list $port $lane $edge $pin $flop]
    }
  }
}

# Take setup and hold slack with the derates of the constraints
foreach entry $lanes {
  lassign $entry port lane edge pin flop
  set setup($flop) [sta::time_sta_ui [[lane_path $pin $flop max] slack]]
  set hold($flop) [sta::time_sta_ui [[lane_path $pin $flop min] slack]]
}

# Check that each top lane passes its lane buffer, between the top pin and the partition pin, or
# no buffer where the top has none
if {$view eq "sgu_top"} {
  set buffered $::env(LANE_TOP_BUFFERS)
  set through 0
  foreach entry $lanes {
    lassign $entry port lane edge pin flop
    # Use the names that fill gives the data lane buffers (rx_dataN_buffer_i, not rx_dataN_buffer[i])
    set buffer [expr {$lane < 16 ? "rx_data${port}_buffer_$lane" : "rx_frame${port}_buffer"}]
    set buffers [get_cells -quiet $buffer]
    set path_pins {}
    foreach path_pin [[[lane_path $pin $flop max] path] pins] {
      lappend path_pins [get_full_name $path_pin]
    }
    set buffer_name [string map {\\ {}} $buffer]
    if {$buffered} {
      if {![llength $buffers]} {
        error "lane buffer $buffer_name not found"
      }
      if {"$buffer_name/A" ni $path_pins || "$buffer_name/Y" ni $path_pins} {
        error "the path from $pin to [string map {\\ {}} $flop]/D does not pass through $buffer_name"
      }
      incr through
    } elseif {[llength $buffers] || [llength [lsearch -all -glob $path_pins rx_*_buffer*]]} {
      error "$pin has a lane buffer, but LANE_TOP_BUFFERS is 0"
    }
  }
  puts "LANE_INFO $view $corner $through lane paths through their lane buffers"
}

# Take pin-to-D and pin-to-CK without derates, from the setup path
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach entry $lanes {
  lassign $entry port lane edge pin flop
  set end [lane_path $pin $flop max]
  set start [[$end path] start_path]
  set data [sta::time_sta_ui [expr {[$end data_arrival_time] - [$start arrival]}]]
  set clock [sta::time_sta_ui [$end target_clk_delay]]
  puts [format "LANE %s %s %s %s %d %s data %.1f clock %.1f x %.1f setup %.1f hold %.1f" \
    $view [expr {$port eq "" ? "-" : $port}] $corner $edge $lane [string map {\\ {}} $flop] \
    $data $clock [expr {$data - $clock}] $setup($flop) $hold($flop)]
}
puts "LANE_INFO $view $corner [llength $lanes] capture flops timed"
