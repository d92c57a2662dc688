# Moved pin case

read_db $::env(SOURCE_DB)

# Move core_clk from the east edge to the west edge
set die [[ord::get_db_block] getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2000.0 + 5.0}]
place_pin -pin_name core_clk -layer M4 -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary

write_db $::env(CASE_DB)
