# sgu_top ECO 1 settings

# Placement of the new cells
# Fillers and decaps are removed this far around each new cell's first position, in um, to give
# the legalizer room next to its loads. The fill of the ECO closes the gaps again.
set eco_fill_window_x 2.0
set eco_fill_window_y 0.27
# The window doubles in x and grows by a row each way, up to eco_fill_steps times, until its
# spacers are eco_fill_share times as wide as the cell
set eco_fill_steps 4
set eco_fill_share 3
# Nets of more pins than this place a new cell only where it has no other placed neighbour
set eco_place_fanout 16

# Repair of the new logic on the placement estimate, in ps
# The routed wires of the ECO's nets are longer than the estimate, so setup keeps a margin above
# the final target.
set eco_setup_margin 25
set eco_hold_margin 5
set eco_hold_cell HB2xp67_ASAP7_75t_L
set eco_hold_passes 4
# Buffer in front of the new loads of a held net that breaks a slew or load limit
set eco_isolation_cell BUFx4_ASAP7_75t_L

# Routing of the new and changed nets
# The ECO's nets are routed on the patched database beside the wires and stored guides of all
# other nets, so the detailed router checks every rule against them. It runs to its last
# iteration. Nets with wires over a new cell on the pin layers are routed again with the ECO's,
# found through bins of eco_bin_size um.
set route_end_iteration 64
set eco_pin_layers {M1 M2}
set eco_bin_size 2.0
# Nets at markers that the check in a session of its own finds are routed again, up to this many
# rounds
set eco_route_rounds 3
# Tries of a route that stops on a pin without an access point (DRT-1231), each freeing that
# pin's net too
set eco_access_tries 4

# Timing on the ECO's extraction
# New cells of setup paths under this slack, in ps, are swapped to SLVT. Release 1.0's final swap
# works to 10 ps.
set eco_setup_target 10.0
