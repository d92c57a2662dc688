# sgu_top: modes, macros, port budgets, crossings and supplies, shared by both releases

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
input_ns = [-0.05, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.05, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Reset pins in shift, where they bypass their synchronizers like scan inputs
[[timing.port]]
name = ["core_rst_n", "cfg_rst_n", "rx_rst_n*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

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

# Register fields are at most 24 bits wide, and unused bits read as 0
[[allow]]
what = "constant_output"
names = ["reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no register has a field above bit 23, and unused bits read as 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 23, so writes ignore the upper bits"

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request_cfg_reg"]
stages = 3
reason = "register request level, held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge_reg"]
stages = 2
reason = "register acknowledge level, held until the request falls; two stages at the 125 MHz cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_registers.write_cfg_reg", "u_registers.address_cfg[*]_reg", "u_registers.data_cfg[*]_reg"]
to = ["u_registers.command_write_reg", "u_registers.command_address[*]_reg", "u_registers.command_data[*]_reg", "round_next_value[*]_reg"]
reason = "register command, held by the requester from the request until the acknowledge and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data[*]_reg"]
to = ["reg_rdata[*]_reg"]
reason = "read data, held by the core until the next request and loaded on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage[*]_reg"]
reason = "core reset pin, asserted asynchronously and released through its three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage[*]_reg"]
reason = "register reset pin, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_port*.core_rst_n", "u_port*.rx_rst_n"]
reason = "reset pins of the partitions, each taken into the partition's own three-stage reset synchronizer, which the partition's sign-off checks"

# Supply feed points where the assumed chip grid crosses the M7 straps, every 40 um in y from
# 20 um above the south core edge (y = 21.08 um) and every 10.8 um in x, on every second strap of
# a net (VDD at x = 3.72 + 10.8 k um, VSS at x = 3.08 + 10.8 k um)
[power]
sources.VDD = [
  ["M7", 3.72, 21.08], ["M7", 3.72, 61.08], ["M7", 3.72, 101.08], ["M7", 3.72, 141.08], ["M7", 3.72, 181.08],
  ["M7", 3.72, 221.08], ["M7", 3.72, 261.08], ["M7", 14.52, 21.08], ["M7", 14.52, 61.08], ["M7", 14.52, 101.08],
  ["M7", 14.52, 141.08], ["M7", 14.52, 181.08], ["M7", 14.52, 221.08], ["M7", 14.52, 261.08], ["M7", 25.32, 21.08],
  ["M7", 25.32, 61.08], ["M7", 25.32, 101.08], ["M7", 25.32, 141.08], ["M7", 25.32, 181.08], ["M7", 25.32, 221.08],
  ["M7", 25.32, 261.08], ["M7", 36.12, 21.08], ["M7", 36.12, 61.08], ["M7", 36.12, 101.08], ["M7", 36.12, 141.08],
  ["M7", 36.12, 181.08], ["M7", 36.12, 221.08], ["M7", 36.12, 261.08], ["M7", 46.92, 21.08], ["M7", 46.92, 61.08],
  ["M7", 46.92, 101.08], ["M7", 46.92, 141.08], ["M7", 46.92, 181.08], ["M7", 46.92, 221.08], ["M7", 46.92, 261.08],
  ["M7", 57.72, 21.08], ["M7", 57.72, 61.08], ["M7", 57.72, 101.08], ["M7", 57.72, 141.08], ["M7", 57.72, 181.08],
  ["M7", 57.72, 221.08], ["M7", 57.72, 261.08], ["M7", 68.52, 21.08], ["M7", 68.52, 61.08], ["M7", 68.52, 101.08],
  ["M7", 68.52, 141.08], ["M7", 68.52, 181.08], ["M7", 68.52, 221.08], ["M7", 68.52, 261.08], ["M7", 79.32, 21.08],
  ["M7", 79.32, 61.08], ["M7", 79.32, 101.08], ["M7", 79.32, 141.08], ["M7", 79.32, 181.08], ["M7", 79.32, 221.08],
  ["M7", 79.32, 261.08], ["M7", 90.12, 21.08], ["M7", 90.12, 61.08], ["M7", 90.12, 101.08], ["M7", 90.12, 141.08],
  ["M7", 90.12, 181.08], ["M7", 90.12, 221.08], ["M7", 90.12, 261.08], ["M7", 100.92, 21.08], ["M7", 100.92, 61.08],
  ["M7", 100.92, 101.08], ["M7", 100.92, 141.08], ["M7", 100.92, 181.08], ["M7", 100.92, 221.08], ["M7", 100.92, 261.08],
  ["M7", 111.72, 21.08], ["M7", 111.72, 61.08], ["M7", 111.72, 101.08], ["M7", 111.72, 141.08], ["M7", 111.72, 181.08],
  ["M7", 111.72, 221.08], ["M7", 111.72, 261.08], ["M7", 122.52, 21.08], ["M7", 122.52, 61.08], ["M7", 122.52, 101.08],
  ["M7", 122.52, 141.08], ["M7", 122.52, 181.08], ["M7", 122.52, 221.08], ["M7", 122.52, 261.08], ["M7", 133.32, 21.08],
  ["M7", 133.32, 61.08], ["M7", 133.32, 101.08], ["M7", 133.32, 141.08], ["M7", 133.32, 181.08], ["M7", 133.32, 221.08],
  ["M7", 133.32, 261.08], ["M7", 144.12, 21.08], ["M7", 144.12, 61.08], ["M7", 144.12, 101.08], ["M7", 144.12, 141.08],
  ["M7", 144.12, 181.08], ["M7", 144.12, 221.08], ["M7", 144.12, 261.08], ["M7", 154.92, 21.08], ["M7", 154.92, 61.08],
  ["M7", 154.92, 101.08], ["M7", 154.92, 141.08], ["M7", 154.92, 181.08], ["M7", 154.92, 221.08], ["M7", 154.92, 261.08],
  ["M7", 165.72, 21.08], ["M7", 165.72, 61.08], ["M7", 165.72, 101.08], ["M7", 165.72, 141.08], ["M7", 165.72, 181.08],
  ["M7", 165.72, 221.08], ["M7", 165.72, 261.08], ["M7", 176.52, 21.08], ["M7", 176.52, 61.08], ["M7", 176.52, 101.08],
  ["M7", 176.52, 141.08], ["M7", 176.52, 181.08], ["M7", 176.52, 221.08], ["M7", 176.52, 261.08], ["M7", 187.32, 21.08],
  ["M7", 187.32, 61.08], ["M7", 187.32, 101.08], ["M7", 187.32, 141.08], ["M7", 187.32, 181.08], ["M7", 187.32, 221.08],
  ["M7", 187.32, 261.08], ["M7", 198.12, 21.08], ["M7", 198.12, 61.08], ["M7", 198.12, 101.08], ["M7", 198.12, 141.08],
  ["M7", 198.12, 181.08], ["M7", 198.12, 221.08], ["M7", 198.12, 261.08],
]
sources.VSS = [
  ["M7", 3.08, 21.08], ["M7", 3.08, 61.08], ["M7", 3.08, 101.08], ["M7", 3.08, 141.08], ["M7", 3.08, 181.08],
  ["M7", 3.08, 221.08], ["M7", 3.08, 261.08], ["M7", 13.88, 21.08], ["M7", 13.88, 61.08], ["M7", 13.88, 101.08],
  ["M7", 13.88, 141.08], ["M7", 13.88, 181.08], ["M7", 13.88, 221.08], ["M7", 13.88, 261.08], ["M7", 24.68, 21.08],
  ["M7", 24.68, 61.08], ["M7", 24.68, 101.08], ["M7", 24.68, 141.08], ["M7", 24.68, 181.08], ["M7", 24.68, 221.08],
  ["M7", 24.68, 261.08], ["M7", 35.48, 21.08], ["M7", 35.48, 61.08], ["M7", 35.48, 101.08], ["M7", 35.48, 141.08],
  ["M7", 35.48, 181.08], ["M7", 35.48, 221.08], ["M7", 35.48, 261.08], ["M7", 46.28, 21.08], ["M7", 46.28, 61.08],
  ["M7", 46.28, 101.08], ["M7", 46.28, 141.08], ["M7", 46.28, 181.08], ["M7", 46.28, 221.08], ["M7", 46.28, 261.08],
  ["M7", 57.08, 21.08], ["M7", 57.08, 61.08], ["M7", 57.08, 101.08], ["M7", 57.08, 141.08], ["M7", 57.08, 181.08],
  ["M7", 57.08, 221.08], ["M7", 57.08, 261.08], ["M7", 67.88, 21.08], ["M7", 67.88, 61.08], ["M7", 67.88, 101.08],
  ["M7", 67.88, 141.08], ["M7", 67.88, 181.08], ["M7", 67.88, 221.08], ["M7", 67.88, 261.08], ["M7", 78.68, 21.08],
  ["M7", 78.68, 61.08], ["M7", 78.68, 101.08], ["M7", 78.68, 141.08], ["M7", 78.68, 181.08], ["M7", 78.68, 221.08],
  ["M7", 78.68, 261.08], ["M7", 89.48, 21.08], ["M7", 89.48, 61.08], ["M7", 89.48, 101.08], ["M7", 89.48, 141.08],
  ["M7", 89.48, 181.08], ["M7", 89.48, 221.08], ["M7", 89.48, 261.08], ["M7", 100.28, 21.08], ["M7", 100.28, 61.08],
  ["M7", 100.28, 101.08], ["M7", 100.28, 141.08], ["M7", 100.28, 181.08], ["M7", 100.28, 221.08], ["M7", 100.28, 261.08],
  ["M7", 111.08, 21.08], ["M7", 111.08, 61.08], ["M7", 111.08, 101.08], ["M7", 111.08, 141.08], ["M7", 111.08, 181.08],
  ["M7", 111.08, 221.08], ["M7", 111.08, 261.08], ["M7", 121.88, 21.08], ["M7", 121.88, 61.08], ["M7", 121.88, 101.08],
  ["M7", 121.88, 141.08], ["M7", 121.88, 181.08], ["M7", 121.88, 221.08], ["M7", 121.88, 261.08], ["M7", 132.68, 21.08],
  ["M7", 132.68, 61.08], ["M7", 132.68, 101.08], ["M7", 132.68, 141.08], ["M7", 132.68, 181.08], ["M7", 132.68, 221.08],
  ["M7", 132.68, 261.08], ["M7", 143.48, 21.08], ["M7", 143.48, 61.08], ["M7", 143.48, 101.08], ["M7", 143.48, 141.08],
  ["M7", 143.48, 181.08], ["M7", 143.48, 221.08], ["M7", 143.48, 261.08], ["M7", 154.28, 21.08], ["M7", 154.28, 61.08],
  ["M7", 154.28, 101.08], ["M7", 154.28, 141.08], ["M7", 154.28, 181.08], ["M7", 154.28, 221.08], ["M7", 154.28, 261.08],
  ["M7", 165.08, 21.08], ["M7", 165.08, 61.08], ["M7", 165.08, 101.08], ["M7", 165.08, 141.08], ["M7", 165.08, 181.08],
  ["M7", 165.08, 221.08], ["M7", 165.08, 261.08], ["M7", 175.88, 21.08], ["M7", 175.88, 61.08], ["M7", 175.88, 101.08],
  ["M7", 175.88, 141.08], ["M7", 175.88, 181.08], ["M7", 175.88, 221.08], ["M7", 175.88, 261.08], ["M7", 186.68, 21.08],
  ["M7", 186.68, 61.08], ["M7", 186.68, 101.08], ["M7", 186.68, 141.08], ["M7", 186.68, 181.08], ["M7", 186.68, 221.08],
  ["M7", 186.68, 261.08], ["M7", 197.48, 21.08], ["M7", 197.48, 61.08], ["M7", 197.48, 101.08], ["M7", 197.48, 141.08],
  ["M7", 197.48, 181.08], ["M7", 197.48, 221.08], ["M7", 197.48, 261.08],
]
