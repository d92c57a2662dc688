include = "signoff/rx_port.limits.toml"
design = "designs/rx_port.json"

[files]
synth = "build/rx_port/1_synth.v"
odb = "build/rx_port/8_final.odb"
gds = "build/rx_port/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rx_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_port.sdc"]

# Port budgets of the partition, shared with the top as the specification splits each period
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rx_data*", "rx_frame"]
input_ns = [0.15, 0.35]
both_edges = true
against = "pin"

[[timing.port]]
name = ["wq_grant*"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["wq_valid", "wq_bank*", "wq_data*"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["wq_req*", "ev_*"]
output_ns = [0.0, 0.5]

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
