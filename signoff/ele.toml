include = "signoff/ele.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/ele/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ele/base/6_final.odb"
gds = "build/flow/results/asap7/ele/base/6_final.gds"

# project overwrite models; the kit's fakeram_256x128 model ORs writes
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

# the port budgets' reference registers, picked once by the hold step
[[mode]]
name = "func"
sdc = ["flow/sdc/ele_func.sdc"]
vars = { ELE_PORT_REFERENCE = "build/flow/results/asap7/ele/base/5_2_port_reference.tcl" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/ele_shift.sdc"]
vars = { ELE_PORT_REFERENCE = "build/flow/results/asap7/ele/base/5_2_port_reference.tcl" }

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the sixteen scan chains by location after global placement; the RTL reads no scan_in and ties scan_out low"

# score word
[[allow]]
what = "constant_output"
names = ["score_data[30]", "score_data[31]"]
reason = "the score word's bits 31:30 are always 0 (Wismar-ELE interface, Score stream)"

# clock-domain crossings, all in the register bridge and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bridge.request_q", "u_ring.u_bridge.acknowledge_q"]
reason = "the bridge's four-phase request and acknowledge levels, each into a two-flop synchroniser in the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_sync.sync_q1"]
modes = ["func"]
reason = "asynchronous core reset into its two-flop synchroniser; test_mode bypasses it only in the test modes"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.u_sync.sync_q1"]
modes = ["func"]
reason = "asynchronous ring reset into its two-flop synchroniser; test_mode bypasses it only in the test modes"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.u_sync.sync_q2"]
modes = ["func"]
reason = "the synchronised ring reset enters the core half of the bridge through a two-flop synchroniser of clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["rst_ring_n"]
to = ["u_ring.u_bridge.u_ring_reset_sync.sync_q1"]
modes = ["shift"]
reason = "in test_mode the ring reset input stands in for the synchronised ring reset, and so enters the core half of the bridge through the same two-flop synchroniser of clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.held_write", "u_ring.u_bridge.held_address", "u_ring.u_bridge.held_write_data"]
reason = "held stable in clk_ring from before the request rises until the acknowledge falls; clk_core uses them only after the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.held_read_data", "u_ring.u_bridge.held_status"]
reason = "held stable in clk_core from before the acknowledge rises until the next request; clk_ring captures them only after the acknowledge synchroniser"

# supply landing points: the SoC's pads land on every second M9 strap of each
# rail, 40 um apart along it; each 16 um pad feeds the strap at its middle and
# 7 um either side (Wismar-ELE integration notes, Power)
[power]
sources.VDD = [["M9", 11.16, 13.0], ["M9", 11.16, 20.0], ["M9", 11.16, 27.0], ["M9", 11.16, 53.0], ["M9", 11.16, 60.0], ["M9", 11.16, 67.0], ["M9", 11.16, 93.0], ["M9", 11.16, 100.0], ["M9", 11.16, 107.0], ["M9", 11.16, 133.0], ["M9", 11.16, 140.0], ["M9", 11.16, 147.0], ["M9", 54.36, 13.0], ["M9", 54.36, 20.0], ["M9", 54.36, 27.0], ["M9", 54.36, 53.0], ["M9", 54.36, 60.0], ["M9", 54.36, 67.0], ["M9", 54.36, 93.0], ["M9", 54.36, 100.0], ["M9", 54.36, 107.0], ["M9", 54.36, 133.0], ["M9", 54.36, 140.0], ["M9", 54.36, 147.0], ["M9", 97.56, 13.0], ["M9", 97.56, 20.0], ["M9", 97.56, 27.0], ["M9", 97.56, 53.0], ["M9", 97.56, 60.0], ["M9", 97.56, 67.0], ["M9", 97.56, 93.0], ["M9", 97.56, 100.0], ["M9", 97.56, 107.0], ["M9", 97.56, 133.0], ["M9", 97.56, 140.0], ["M9", 97.56, 147.0], ["M9", 140.76, 13.0], ["M9", 140.76, 20.0], ["M9", 140.76, 27.0], ["M9", 140.76, 53.0], ["M9", 140.76, 60.0], ["M9", 140.76, 67.0], ["M9", 140.76, 93.0], ["M9", 140.76, 100.0], ["M9", 140.76, 107.0], ["M9", 140.76, 133.0], ["M9", 140.76, 140.0], ["M9", 140.76, 147.0], ["M9", 183.96, 13.0], ["M9", 183.96, 20.0], ["M9", 183.96, 27.0], ["M9", 183.96, 53.0], ["M9", 183.96, 60.0], ["M9", 183.96, 67.0], ["M9", 183.96, 93.0], ["M9", 183.96, 100.0], ["M9", 183.96, 107.0], ["M9", 183.96, 133.0], ["M9", 183.96, 140.0], ["M9", 183.96, 147.0], ["M9", 227.16, 13.0], ["M9", 227.16, 20.0], ["M9", 227.16, 27.0], ["M9", 227.16, 53.0], ["M9", 227.16, 60.0], ["M9", 227.16, 67.0], ["M9", 227.16, 93.0], ["M9", 227.16, 100.0], ["M9", 227.16, 107.0], ["M9", 227.16, 133.0], ["M9", 227.16, 140.0], ["M9", 227.16, 147.0]]
sources.VSS = [["M9", 29.16, 13.0], ["M9", 29.16, 20.0], ["M9", 29.16, 27.0], ["M9", 29.16, 53.0], ["M9", 29.16, 60.0], ["M9", 29.16, 67.0], ["M9", 29.16, 93.0], ["M9", 29.16, 100.0], ["M9", 29.16, 107.0], ["M9", 29.16, 133.0], ["M9", 29.16, 140.0], ["M9", 29.16, 147.0], ["M9", 72.36, 13.0], ["M9", 72.36, 20.0], ["M9", 72.36, 27.0], ["M9", 72.36, 53.0], ["M9", 72.36, 60.0], ["M9", 72.36, 67.0], ["M9", 72.36, 93.0], ["M9", 72.36, 100.0], ["M9", 72.36, 107.0], ["M9", 72.36, 133.0], ["M9", 72.36, 140.0], ["M9", 72.36, 147.0], ["M9", 115.56, 13.0], ["M9", 115.56, 20.0], ["M9", 115.56, 27.0], ["M9", 115.56, 53.0], ["M9", 115.56, 60.0], ["M9", 115.56, 67.0], ["M9", 115.56, 93.0], ["M9", 115.56, 100.0], ["M9", 115.56, 107.0], ["M9", 115.56, 133.0], ["M9", 115.56, 140.0], ["M9", 115.56, 147.0], ["M9", 158.76, 13.0], ["M9", 158.76, 20.0], ["M9", 158.76, 27.0], ["M9", 158.76, 53.0], ["M9", 158.76, 60.0], ["M9", 158.76, 67.0], ["M9", 158.76, 93.0], ["M9", 158.76, 100.0], ["M9", 158.76, 107.0], ["M9", 158.76, 133.0], ["M9", 158.76, 140.0], ["M9", 158.76, 147.0], ["M9", 201.96, 13.0], ["M9", 201.96, 20.0], ["M9", 201.96, 27.0], ["M9", 201.96, 53.0], ["M9", 201.96, 60.0], ["M9", 201.96, 67.0], ["M9", 201.96, 93.0], ["M9", 201.96, 100.0], ["M9", 201.96, 107.0], ["M9", 201.96, 133.0], ["M9", 201.96, 140.0], ["M9", 201.96, 147.0]]
