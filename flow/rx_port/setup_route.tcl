# rx_port routing, fill and final settings

# Global routing
# Keep capacity back from the global router on each layer
# Because the global router does not count the access to cell pins on M2 and M3, a flat 15%
# promised the detailed router more than it found there (2,383 markers after two iterations,
# run 15), while M5 stayed 9% used.
set route_adjustment {M2 0.5 M3 0.35 M4 0.15 M5 0.15}
set route_slack_floor -20

# Detailed routing
# Let the router converge instead of stopping it after the seventh iteration. The routing ECO then
# rerouted the nets at the last 6 markers with all other nets held, did not converge, and left 33
# markers that sign-off found in clean run 52. Without the stop, the stubborn-tile iterations took
# the same partition from 6 markers to none in 22 more minutes (run 53).
set route_end_iteration 64
set eco_rounds 3

# Fillers and decaps of all threshold flavors, because the legalizer fills the implant of each
# flavor with the same flavor (DPL-0050)
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
