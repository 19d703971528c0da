# Jackfruit-FP projector cluster
include = "signoff/jfp_top.limits.toml"
design = "designs/jfp_top.json"
patience = 4

[vars]
# the database of the layout checks; the crossing check before layout reads the scan-swapped netlist's
odb = "build/flow/results/asap7/jfp_top/base/6_final.odb"

[files]
synth = "build/flow/results/asap7/jfp_top/base/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/results/asap7/jfp_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jfp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jfp_top.shift.sdc"]

[[macro]]
name = "jfp_tile"
lef = "build/flow/jfp_tile/abstract/jfp_tile.lef"
gds = "build/flow/results/asap7/jfp_tile/base/6_final.gds"
lib = { slow = "build/flow/jfp_tile/abstract/jfp_tile_slow.lib", fast = "build/flow/jfp_tile/abstract/jfp_tile_fast.lib", typical = "build/flow/jfp_tile/abstract/jfp_tile_typical.lib" }
report = "build/signoff/jfp_tile/report.json"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# port budgets beyond the specification's memory and AHB-Lite ports
[[timing.port]]
name = "scan_in[12]"               # chain 12, on hclk
modes = ["func"]
input_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[12]"
modes = ["func"]
output_ns = [0.0, 0.8]
load_ff = 10

[[timing.port]]
name = "scan_*"                    # chains 0 to 11, on clk
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mrd_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mwr_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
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
name = "*"                         # clocks, resets and test controls
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock-domain crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.snapshot_toggle", "u_ahb_registers.start_toggle", "u_detector_accumulator.clearing", "u_job_control.busy", "u_job_control.core_in_reset", "u_job_control.done_toggle", "u_job_control.snapshot_ack_toggle", "u_job_control.start_ack_toggle"]
reason = "start, snapshot and done toggles, their acknowledges, and the busy, clearing and core-reset levels each pass a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_core.first_stage", "u_reset_sync.u_core.second_stage"]
reason = "core reset synchronizer: asynchronous assertion, release on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_sync.u_bus.first_stage", "u_reset_sync.u_bus.second_stage"]
reason = "bus reset synchronizer: asynchronous assertion, release on hclk"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.u_bus.second_stage", "u_reset_sync.u_core.second_stage"]
to = ["u_reset_sync.u_bus_in_core.first_stage", "u_reset_sync.u_bus_in_core.second_stage", "u_reset_sync.u_core_in_bus.first_stage", "u_reset_sync.u_core_in_bus.second_stage"]
reason = "each synchronized reset enters the other domain only through a reset synchronizer there: asynchronous assertion, release on that domain's clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.held_det_base", "u_ahb_registers.held_desc_count", "u_ahb_registers.held_desc_base", "u_ahb_registers.held_brick_base", "u_ahb_registers.held_mode"]
to = ["u_job_control.det_base", "u_job_control.desc_count", "u_job_control.desc_base", "u_job_control.brick_base", "u_job_control.axis", "u_job_control.backprojection", "u_job_control.direction"]
reason = "job settings are held in hclk from START until the acknowledge, and clk copies them on the synchronized start toggle"

[[crossing]]
scheme = "qualified"
from = ["u_tile_ne.status_cycles", "u_tile_ne.status_samples", "u_tile_nw.status_cycles", "u_tile_nw.status_samples", "u_tile_se.status_cycles", "u_tile_se.status_samples", "u_tile_sw.status_cycles", "u_tile_sw.status_samples"]
to = ["u_ahb_registers.counters", "u_ahb_registers.read_data"]
reason = "tile counters are held after a snapshot, and hclk takes them on the synchronized snapshot acknowledge, into the counters and, for a read in that cycle, into the read data register"

# ports that the function does not need
[[allow]]
what = "unread_input"
names = ["ahb_hmastlock", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the register block takes word transfers only, treats NONSEQ and SEQ alike, needs no burst, protection or lock information, and its widest register holds 27 bits"

[[allow]]
what = "constant_output"
names = ["mwr_req_len"]
reason = "every result write is a burst of 256 beats, so the length is always 255"
