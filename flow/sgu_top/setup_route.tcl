# sgu_top routing, fill and final settings

# Global routing
# Keep capacity back from the global router on each layer
# The global router does not count the access to the cell pins on M2 and M3.
set route_adjustment {M2 0.5 M3 0.35 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set route_slack_floor -20

# Detailed routing
# The first route stops after its seventh iteration, since the timing ECO drops all its wires and
# routes the top again: only its extracted timing is used. The router's stubborn-tile iterations
# on an earlier partition took 38 minutes to bring 6 markers to 1 and then held that one through
# four more (run 26). The same cap bounds each reroute of the routing ECO.
set route_end_iteration 6
# The timing ECO's route gives the top its wires, and runs to the router's last iteration (64)
# instead of stopping early. The routing ECO, which holds all other nets, left markers between its
# rerouted nets and held nets that its router does not check (2 corner-spacing markers in sign-off
# runs 50 and 55). Routed to convergence, the partition went from 6 markers to none in five
# stubborn-tile iterations (run 53). In run 55 the stop after the 16th iteration left the top 1
# marker, which it had held from the iteration that the router calls the 6th on, at about 6
# seconds an iteration, so the iterations that the stop cut off cost minutes once few markers
# are left.
set timing_eco_end_iteration 64
set eco_rounds 3

# Fillers and decaps of all threshold flavors, because the legalizer fills the implant of each
# flavor with the same flavor (DPL-0050)
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Timing ECO
# Hold after global routing and its repair was +2.0 ps (run 32), and the extracted wires of the
# partition took 3.9 ps of its hold (run 32), so the top repairs hold on its extracted wires to
# this margin before fill.
set eco_hold_margin 2.0
# Repair hold at the partitions' scan inputs as if they came earlier: 15 ps at the rx chains and
# 10 ps at the core_clk chains. Each entry is substituted after the constraints are read.
# On run 36 flat timing read hold at the rx chains 9.9 ps worse than the top did with the
# partition model (scan_in[7] at FF, -5.2 ps against +4.7 ps), and on run 43 at scan_in[8] in
# shift at FF 0.6 ps under zero where the top had its 2 ps margin.
set eco_input_hold {}
foreach {port clock} {scan_in[3] rx_clk0 scan_in[5] rx_clk1 scan_in[7] rx_clk2 scan_in[9] rx_clk3} {
  dict set eco_input_hold $port [list -clock $clock -clock_fall -min -65]
}
foreach port {scan_in[2] scan_in[4] scan_in[6] scan_in[8]} {
  dict set eco_input_hold $port {{*}[at_mean_arrival core_clk] -min -60}
}
# Repair hold at the decoder, round strobe and register inputs as if they came 30 ps (core_clk)
# and 10 ps (cfg_clk) before the register that the constraints time them from. The constraints
# take the register nearest the mean clock arrival in the session that reads them, and sessions
# pick different ones: on the final top of run 55, the flow took bank_select[10]_reg (318.4 ps at
# FF), sign-off g_link[2].u_link.skid[47]_reg (312.1 ps, 21 ps before the mean of the top's
# registers) and a session with the fast corner alone dec_valid2_reg (308.8 ps). Sign-off missed
# hold at dec_ready0 by 0.95 ps. The cfg_clk registers lie within 5.1 ps of each other (run 55).
foreach port {dec_ready0 dec_ready1 dec_ready2 dec_ready3 round_strobe} {
  dict set eco_input_hold $port {{*}[at_mean_arrival core_clk] -min -30}
}
foreach port {reg_req reg_write reg_addr[*] reg_wdata[*]} {
  dict set eco_input_hold $port {{*}[at_mean_arrival cfg_clk] -min -10}
}
# Repair setup at the partitions' core_clk scan inputs as if they came 70 ps later than the
# constraints' 500 ps. The partition model gives a scan input one setup time for a sharp edge, but
# the top's net to the pin had a 195 ps slew and slowed the partition's first buffer by about
# 90 ps: flat timing of run 55 read scan_in[4] into u_port1 at -1.5 ps where the top had +61.2 ps
# with the model.
# The timing ECO also buffers each of these partition pins next to the pin, so that the top's
# long scan net ends in a top buffer, whose delay the top times with its input slew, and a short
# net with a sharp edge reaches the partition. The buffer costs a cell delay in the top's view.
set partition_pin_buffers {}
for {set port 0} {$port < 4} {incr port} {
  lappend partition_pin_buffers "u_port$port/scan_in\[0\]"
}
set partition_pin_buffer_cell BUFx4_ASAP7_75t_L
set eco_input_setup {}
foreach port {scan_in[2] scan_in[4] scan_in[6] scan_in[8]} {
  dict set eco_input_setup $port {{*}[at_mean_arrival core_clk] -max 570}
}

# Repair hold at the resets as shift times them, each entry substituted after the constraints are
# read together with the reset's hold check. Func drops that check at the synchronizers, but shift
# bypasses them and keeps it, and the partition model asks 109.5 ps of hold at rx_rst_n at SS. Without
# this repair shift missed hold at every reset pin in sign-off run 47, by up to 102.8 ps at rx_rst_n1.
# core_rst_n and cfg_rst_n start 40 ps and 20 ps early, since flat timing of run 46 read hold at the
# top's core_rst_n synchronizer 11.8 ps worse than sign-off did with the partition model.
set eco_reset_hold [dict create \
  core_rst_n {{*}[at_mean_arrival core_clk] -min -40} \
  cfg_rst_n {{*}[at_mean_arrival cfg_clk] -min -20}]
for {set port 0} {$port < 4} {incr port} {
  dict set eco_reset_hold rx_rst_n$port [list -clock rx_clk$port -min -10]
}

# Final threshold swap
# Swap setup paths up to 10 ps of slack, since flat timing of run 43 read the paths from the
# partitions' write queues into the bank SRAMs 6.6 ps worse at SS than the top did with the
# partition model, which the final swap had taken to +0.1 ps.
set swap_setup_target 10
# Slow hold paths up to 3 ps of slack, since sign-off run 47 read func hold at FF 0.7 ps lower than
# the final swap, which had left it at +0.1 ps
set swap_hold_target 3

# Keep the tree's non-default rule on the clock nets
set clock_ndr true
