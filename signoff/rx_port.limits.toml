# rx_port: the receive-port partition of hailstone-sgu, as the specification states it
kind = "block"
kit = "asap7"

# Twice the partition's planned 12,000 cells, since synthesis settings alone move the count by half.
# The first estimate of 21,000 was corrected from the first synthesis with QUEUE_DEPTH at 8, the
# largest depth accepted.
cells = 24000

[limits]
# Static IR drop of 3% a rail, shared between levels: 1% in a partition, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 1.0

# Functional clocks
[[timing.clock]]
name = ["core_clk", "rx_clk*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk", "rx_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# Outline at RTL freeze: 58% utilization gives a die of 87.48 x 58.32 um (5,101.8 um2); the band
# is 2% either way
[[goal]]
figure = "die_area_um2"
min = 5000
max = 5204

# Wider than tall, 1.5:1
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.47
max = 1.53
