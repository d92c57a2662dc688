# rx_port: the receive-port partition of hailstone-sgu, as the specification states it
kind = "block"
kit = "asap7"

# Twice the partition's planned 21,000 cells, since synthesis settings alone move the count by half
cells = 42000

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
