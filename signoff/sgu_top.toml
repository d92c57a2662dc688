include = "signoff/sgu_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sgu_top/1_synth.v"
odb = "build/sgu_top/8_final.odb"
gds = "build/sgu_top/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgu_top.sdc"]

# The top's own chains are stitched after the clock tree, and the partitions' chain ports are
# wired to the top's scan ports in the RTL already
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan multiplexers of the top's own flops and chain outputs 0 and 1 are stitched on the placed database after the clock tree"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[macro]]
name = "rx_port"
lef = "build/rx_port/views/rx_port.lef"
gds = "build/rx_port/8_final.gds"
lib = { slow = "build/rx_port/views/rx_port_ss.lib", typical = "build/rx_port/views/rx_port_tt.lib", fast = "build/rx_port/views/rx_port_ff.lib" }

# Scan chain ports
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# The functional budgets hold in shift as well
[[timing.port]]
name = ["rx_data*", "rx_frame*"]
modes = ["shift"]
input_ns = [0.15, 0.35]

[[timing.port]]
name = ["round_strobe"]
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["dec_valid*", "dec_data*"]
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["dec_ready*"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.6]
