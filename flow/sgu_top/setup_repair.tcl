# sgu_top repair ECO settings, read by the repair ECO alone

# The repair ECO works on the routed block of the timing ECO
set repair_eco_input 7_2_timing.odb

# Buffer the nets whose extracted slew lies within 20% of the limit, since the stage routes the
# block again and a net's slew moves with its new route
# The timing ECO routes the whole top again after its repair. On run 80 that route took the slew
# at place9053/A from 215.8 ps on the first route's wires to 349.7 ps, with no cell moved: the
# net spans 168 um, and its new north-south run lay mostly on M3. Sign-off read 345.2 ps there and
# 325.0 ps at place9063/A on the same net, against the limit of 320 ps.
set repair_eco_margin 20

# Repair setup to 10 ps and hold to 8 ps. The stage's route follows the guides of the timing ECO's
# route, so the wires of the unchanged nets stay close to those on which it repairs, while the
# changed nets get new routes whose delays are estimates until fill extracts them. In run 83,
# hold repaired to 8.0 ps came out at 7.3 ps after fill, and setup, repaired from -46.2 ps to
# -10.0 ps on the estimates, came out at -43.8 ps. On that path (u_port3/wq_data[24] to
# u_counters.duplicate_held[10]_reg) two stages grew by more than 2 ps: the one after a buffer
# that the repair had sized up by 10.4 ps, and one load of a five-load net by 12.5 ps. A second
# repair on the extracted wires of that route reached -15.2 ps on the estimates and no better.
# The final threshold swap takes setup paths up to 10 ps and hold paths up to 3 ps.
set repair_eco_setup_margin 10.0
set repair_eco_hold_margin 8.0

# The top's own chains start at scan_in[0] (core_clk) and scan_in[1] (cfg_clk), 50 ps before the
# register that the constraints time them from. Repair them as if they came 20 ps and 10 ps
# earlier still: on the final top of run 80 flat timing read hold at scan_in[0] at FF 12.3 ps
# worse than sign-off did (-13.1 ps against -0.78 ps), since the mean arrival moves once the
# partitions' registers count. Each entry is substituted after the constraints are read.
dict set eco_input_hold scan_in[0] {{*}[at_mean_arrival core_clk] -min -70}
dict set eco_input_hold scan_in[1] {{*}[at_mean_arrival cfg_clk] -min -60}
