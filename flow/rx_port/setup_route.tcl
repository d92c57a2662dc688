# rx_port routing, fill and final settings

# Global routing
# Keep capacity back from the global router on each layer
# Because the global router does not count the access to cell pins on M2 and M3, a flat 15%
# promised the detailed router more than it found there (2,383 markers after two iterations,
# run 15), while M5 stayed 9% used.
set route_adjustment {M2 0.5 M3 0.35 M4 0.15 M5 0.15}
set route_slack_floor -20

# Detailed routing
# The router's stubborn-tile iterations, from the eighth on, took 38 minutes to bring 6 markers to
# 1 and then held that one through four more (run 26). It stops after the seventh iteration,
# and the ECO stage reroutes the nets at the markers that remain.
set route_end_iteration 6
set eco_rounds 3

# Fillers and decaps of all threshold flavors, because the legalizer fills the implant of each
# flavor with the same flavor (DPL-0050)
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
