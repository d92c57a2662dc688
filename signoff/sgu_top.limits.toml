# sgu_top: the top level of hailstone-sgu, as the specification states it
kind = "block"
kit = "asap7"

# Twice the top's own planned 38,000 cells, since synthesis settings alone move the count by half.
# The first estimate of 16,000 left out the presence masks and link buffers; the planned size was
# corrected from the first synthesis with QUEUE_DEPTH at 8.
cells = 76000

[limits]
# Static IR drop of 3% a rail, shared between levels: 2% at the top, 1% in a partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.0

# Functional clocks
[[timing.clock]]
name = ["core_clk", "rx_clk*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.01, 0.24]

# Scan shift at 100 MHz on all six clock ports
[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.24]

[[timing.clock]]
name = ["core_clk", "rx_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# Receive lanes: valid from 150 ps before to 150 ps after every rx_clk edge at the pins
[[timing.port]]
name = ["rx_data*", "rx_frame*"]
modes = ["func"]
input_ns = [0.15, 0.35]
both_edges = true
against = "pin"

# Round strobe from the sequencer
[[timing.port]]
name = ["round_strobe"]
modes = ["func"]
input_ns = [0.0, 0.5]

# Decoder links
[[timing.port]]
name = ["dec_valid*", "dec_data*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["dec_ready*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# Register port on cfg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.6]

# Neighbours' drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# One patch syndrome every two core cycles
[[goal]]
figure = "bench_syndrome_interval_cycles"
max = 2.0

# Outline at RTL freeze: 52% utilization counting cells, SRAMs and partition outlines gives a die
# of 200.07 x 300.24 um (60,069 um2); the band is 2% either way
[[goal]]
figure = "die_area_um2"
min = 58868
max = 61270

# Taller than wide, 1.5:1
[[goal]]
figure = "die_aspect_ratio"
value = "die_height_um / die_width_um"
min = 1.47
max = 1.53

[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_32x46 = 1.0
