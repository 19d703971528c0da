# Jackfruit-FP projector tile
include = "signoff/jfp_tile.limits.toml"
design = "designs/jfp_tile.json"

[files]
synth = "build/flow/results/asap7/jfp_tile/base/1_2_yosys.v"
odb = "build/flow/results/asap7/jfp_tile/base/6_final.odb"
gds = "build/flow/results/asap7/jfp_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jfp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jfp_tile.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
