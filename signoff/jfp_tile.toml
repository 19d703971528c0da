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

# the rest of the cluster, for the bench that tests the tile where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# port budgets of the partition (plan, section "Timing budgets": link and scan ports)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ray_in_valid"              # from a dispatcher register
modes = ["func"]
input_ns = [0.0, 0.6075]
output_ns = [-0.035, 0.6575]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ray_in_*"                  # driven by a descriptor queue macro: 196 ps clock-to-output less 100 ps of skew and 35 ps of OCV
modes = ["func"]
input_ns = [0.06, 0.6075]
output_ns = [-0.035, 0.6575]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "spine_in_*"               # link input: 300 ps inside, 250 ps of top wire
modes = ["func"]
input_ns = [0.0, 0.6075]
output_ns = [-0.035, 0.6575]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "spine_out_ready"          # link input: 300 ps inside, 250 ps of top wire
modes = ["func"]
input_ns = [0.0, 0.6075]
output_ns = [-0.035, 0.6575]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "row_in_*"                 # link input: 300 ps inside, 250 ps of top wire
modes = ["func"]
input_ns = [0.0, 0.6075]
output_ns = [-0.035, 0.6575]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "row_out_ready"            # link input: 300 ps inside, 250 ps of top wire
modes = ["func"]
input_ns = [0.0, 0.6075]
output_ns = [-0.035, 0.6575]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7075]
output_ns = [-0.035, 0.6575]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ray_in_valid"              # from a dispatcher register
modes = ["shift"]
input_ns = [0.0, 9.67]
output_ns = [-0.035, 9.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ray_in_*"                  # driven by a descriptor queue macro
modes = ["shift"]
input_ns = [0.06, 9.67]
output_ns = [-0.035, 9.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "spine_in_*"                # link input: 300 ps inside
modes = ["shift"]
input_ns = [0.0, 9.67]
output_ns = [-0.035, 9.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "spine_out_ready"
modes = ["shift"]
input_ns = [0.0, 9.67]
output_ns = [-0.035, 9.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "row_in_*"
modes = ["shift"]
input_ns = [0.0, 9.67]
output_ns = [-0.035, 9.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "row_out_ready"
modes = ["shift"]
input_ns = [0.0, 9.67]
output_ns = [-0.035, 9.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 9.77]
output_ns = [-0.035, 9.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ports the tile does not use
[[allow]]
what = "unread_input"
names = ["ray_in_data[184]", "ray_in_data[185]", "ray_in_data[186]", "ray_in_data[187]", "ray_in_data[188]", "ray_in_data[189]", "ray_in_data[190]", "ray_in_data[191]",
    "spine_in_data[184]", "spine_in_data[185]", "spine_in_data[186]", "spine_in_data[187]", "spine_in_data[188]", "spine_in_data[189]", "spine_in_data[190]", "spine_in_data[191]",
    "row_in_data[184]", "row_in_data[185]", "row_in_data[186]", "row_in_data[187]", "row_in_data[188]", "row_in_data[189]", "row_in_data[190]", "row_in_data[191]",
    "test_mode"]
reason = "bits 191 to 184 of the ray state are reserved, sent as 0 and ignored; the tile has no reset bypass, so test_mode, declared on every level's scan interface, is unused"

[[allow]]
what = "constant_output"
names = ["spine_out_data[184]", "spine_out_data[185]", "spine_out_data[186]", "spine_out_data[187]", "spine_out_data[188]", "spine_out_data[189]", "spine_out_data[190]", "spine_out_data[191]",
    "row_out_data[184]", "row_out_data[185]", "row_out_data[186]", "row_out_data[187]", "row_out_data[188]", "row_out_data[189]", "row_out_data[190]", "row_out_data[191]"]
reason = "bits 191 to 184 of the ray state are reserved and sent as 0"
