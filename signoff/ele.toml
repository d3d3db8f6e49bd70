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

[[mode]]
name = "func"
sdc = ["flow/sdc/ele_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ele_shift.sdc"]

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the sixteen scan chains by location after global placement; the RTL reads no scan_in and ties scan_out low"
