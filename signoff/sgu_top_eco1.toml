# sgu_top release 1.1: ECO 1, the saturating error counters, on the final top of release 1.0
include = ["signoff/sgu_top.limits.toml", "signoff/sgu_top_common.toml"]
design = "build/eco1/design.json"
patience = 4

[files]
synth = "build/sgu_top_eco1/1_synth.v"
odb = "build/sgu_top_eco1/8_final.odb"
gds = "build/sgu_top_eco1/8_final.gds"

# Everything but the patch stays as release 1.0 signed it off
[frozen]
start = "build/sgu_top/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO removes the old cones of the changed registers and the fillers and decaps around the new cells, which the fill of the ECO replaces; no other cell moves"
# Written by flow/lib/eco_frozen.py from the patch stage's list of removed cells
except = [
]

# Size of the patch, from the synthesized patch's 944 cells, 305 input nets and 256 registers, with
# the repair's cells and the fill around the new cells (Design of hailstone-sgu, section ECO targets)
[[goal]]
figure = "cells_added"
max = 4000

[[goal]]
figure = "cells_removed"
max = 4000

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5000

# A counter that wraps again
[[fault]]
patch = "tests/faults/eco1_counter_wraps.patch"
fails = "bench"
