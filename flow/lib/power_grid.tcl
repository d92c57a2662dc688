# Power grid

source flow/lib/common.tcl
read_db $out/2_floorplan.odb

# Connect all supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
if {[info exists grid_ring]} {
  add_pdn_ring -grid core -layers [dict get $grid_ring layers] -widths [dict get $grid_ring widths] \
    -spacings [dict get $grid_ring spacings] -core_offsets [dict get $grid_ring core_offset]
}
foreach {layer strap} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] {*}[expr {[info exists grid_ring] ? "-extend_to_core_ring" : ""}]
}
foreach layers $grid_connections {
  add_pdn_connect -grid core -layers [lrange $layers 0 1] {*}[lrange $layers 2 end]
}

# Macro grids of the level
if {[info exists grid_macros]} {
  foreach {name spec} $grid_macros {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells [dict get $spec cells] \
      -halo [dict get $spec halo] {*}[dict get $spec options]
    if {[dict exists $spec straps]} {
      foreach {layer strap} [dict get $spec straps] {
        add_pdn_stripe -grid $name -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
          -pitch [dict get $strap pitch] -offset [dict get $strap offset]
      }
    }
    foreach layers [dict get $spec connections] {
      add_pdn_connect -grid $name -layers [lrange $layers 0 1] {*}[lrange $layers 2 end]
    }
  }
}

pdngen

# Check that each supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_grid.odb
