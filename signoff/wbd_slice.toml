# Como-WBD slice partition
include = "signoff/wbd_slice.limits.toml"
design = "designs/wbd_slice.json"

[files]
synth = "build/synth/wbd_slice/wbd_slice.v"
def = "build/wbd_slice/results/6_final.def"
gds = "build/wbd_slice/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wbd_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbd_slice/shift.sdc"]

# Port budgets, the revised set of the budgets document (its revision record), as the
# slice constraints give them; sign-off holds the SDC to these floors
[[timing.port]]
name = ["fetch_*", "cmd_*", "rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["mirror"]
modes = ["func"]
input_ns = [0.0, 0.28]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["credit_return", "cmd_credit_return", "done_*"]
modes = ["func"]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["leaf*"]
modes = ["func"]
output_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fetch_*", "cmd_*", "rst_n", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["mirror"]
modes = ["shift"]
input_ns = [0.0, 2.28]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["credit_return", "cmd_credit_return", "done_*"]
modes = ["shift"]
output_ns = [0.0, 2.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["leaf*"]
modes = ["shift"]
output_ns = [0.0, 3.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# The top's store bank, which the bench instantiates around the slice
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[allow]]
what = "unread_input"
names = ["cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[47]"]
reason = "bits 45 to 41 of a command beat are always 0, and so is bit 47, as the only kinds are 0 and 1 (interface specification, command beat)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after placement"
