include = ["signoff/sgu_top.limits.toml", "signoff/sgu_top_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sgu_top/1_synth.v"
odb = "build/sgu_top/8_final.odb"
gds = "build/sgu_top/8_final.gds"

# A counter that wraps again
[[fault]]
patch = "tests/faults/counter_wraps.patch"
fails = "bench"
