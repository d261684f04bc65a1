# Como-WBD top level
include = "signoff/wbd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/wbd/wbd.v"
def = "build/wbd/results/6_final.def"
gds = "build/wbd/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wbd/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbd/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after placement"

# Hardened slice partition: its LEF, GDS and Liberty views join here once the slice is routed
[[macro]]
name = "wbd_slice"
