# sgu_top ECO 1 settings

# Placement of the new cells
# Fillers and decaps are removed this far around each new cell's first position, in um, to give
# the legalizer room next to its loads. The fill of the ECO closes the gaps again.
set eco_fill_window_x 2.0
set eco_fill_window_y 0.27

# Repair of the new logic on the placement estimate, in ps
# The routed wires of the ECO's nets are longer than the estimate, so setup keeps a margin above
# the final target.
set eco_setup_margin 25
set eco_hold_margin 5
set eco_hold_cell HB2xp67_ASAP7_75t_L
set eco_hold_passes 4

# Routing of the new and changed nets
# The other nets are held, so the router works only where the ECO's nets run, and it runs to its
# last iteration. Held nets with wires over a new cell on the pin layers are routed again with
# them, found through bins of eco_bin_size um.
set route_end_iteration 64
set eco_pin_layers {M1 M2}
set eco_bin_size 2.0
# The router checks no corner spacing or end-of-line rule against held wires (77 markers in trial
# 75e), so the nets at the markers that the check finds are rerouted, up to this many rounds
set eco_route_rounds 3

# Timing on the ECO's extraction
# New cells of setup paths under this slack, in ps, are swapped to SLVT. Release 1.0's final swap
# works to 10 ps.
set eco_setup_target 10.0
