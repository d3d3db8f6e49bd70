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
