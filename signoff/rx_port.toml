include = "signoff/rx_port.limits.toml"
design = "designs/rx_port.json"

[files]
synth = "build/rx_port/1_synth.v"
odb = "build/rx_port/6_final.odb"
gds = "build/rx_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rx_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_port.sdc"]
