# rx_port routing, fill and final settings

# Global routing
# Keep capacity back from the global router on each layer
# Because the global router does not count the access to cell pins on M2 and M3, a flat 15%
# promised the detailed router more than it found there (2,383 markers after two iterations,
# run 15), while M5 stayed 9% used.
set route_adjustment {M2 0.5 M3 0.35 M4 0.15 M5 0.15}
set route_slack_floor -20

# Detailed routing
# Stop the router after its ninth iteration and leave the last markers to the routing ECO. Release
# 1.0's partition needed the stubborn-tile iterations, which took it from 6 markers to none in 22
# minutes (run 53), where the routing ECO's held rounds had left 33 markers (clean run 52). Release
# 1.1's partition reached 2 markers in the 7th iteration and kept them through the 32nd, 52 minutes
# later, at up to 10 minutes an iteration (run 80).
set route_end_iteration 8

# Route the clock nets with default width and spacing. Two root nets of the FIFO entry clocks kept
# their tree's double spacing against the M4 landings of the M5 straps' vias, in a spacing and a
# short marker that the router carried from its 7th to its 32nd iteration (run 80). The partition's
# clock nets are at most about 90 um long, so the wider rule gains little.
set clock_ndr false
set eco_rounds 3

# Fillers and decaps of all threshold flavors, because the legalizer fills the implant of each
# flavor with the same flavor (DPL-0050)
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
