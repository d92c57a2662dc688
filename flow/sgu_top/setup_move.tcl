# sgu_top move ECO settings, read by the move ECO alone. The move ECO is not part of the flow that
# make runs: these cells are those of the top that commit c4e4b24 builds at 14 threads.

# The move ECO works on the routed block of the repair ECO
set move_eco_input 7_2_repair.odb

# The worst setup path at SS of the repair ECO's block runs from the partition pin
# u_port3/wq_data[24] (about y = 47 um) through place12455 and place12454 (y = 181 um), north to the
# inverter _44974_ and its buffer place11098 (y = 256 um, beside the inverter's other load), back
# south through place11097 (y = 187 um) to gates at y = 91 to 135 um, and north again to its
# register at y = 236 um: about 560 um of wire. Its cells are all SLVT already, and the repair ECO
# can size and buffer them but not move them. Moving the inverter and its buffer beside their
# driver place12454 took the final top from -43.8 ps to +10.3 ps of setup and from +7.3 ps to
# +6.5 ps of hold (trial 83m, on run 83's repair ECO block).
set move_eco_cells {
  {_44974_ place12454 2.0}
  {place11098 place12454 4.0}
}
