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
input_ns = [-0.05, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.05, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Scan chains are stitched after the clock tree, so neither the RTL nor the synthesized netlist has
# them
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan multiplexers and chain outputs are stitched on the placed database after the clock tree"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_write.g_read_sync[*].u_sync.d_reg", "u_fifo_read.g_publish_sync[*].u_sync.d_reg"]
stages = 3
reason = "Gray-coded FIFO pointers, one bit to each three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clear.clear_request_reg", "u_clear.clear_ack_reg", "u_clear.core_reset_seen_reg"]
stages = 3
reason = "levels of the FIFO clear handshake, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_events.g_sync[*].u_sync.d_reg"]
stages = 3
reason = "two-bit Gray counts of the frame events, each stepping at most once an rx_clk cycle, sampled together and bounded to one period"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset.stage[*]_reg"]
reason = "receive reset pin, asserted asynchronously and released through its three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage[*]_reg"]
reason = "core reset pin, asserted asynchronously and released through its three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_storage.entry[*]_reg"]
to = ["push_data[*]_reg", "u_fifo_read.out_bank[*]_reg"]
reason = "FIFO words, written a cycle before the write pointer moves and read only when the synchronized write pointer shows them"

# Failed frame still counted
[[fault]]
patch = "tests/faults/rx_space_after_failure.patch"
fails = "bench"

# Events cross as toggles
[[fault]]
patch = "tests/faults/rx_event_toggles.patch"
fails = "bench"
