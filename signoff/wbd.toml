# Como-WBD top level
include = "signoff/wbd.limits.toml"
design = "design.json"

# The slice's views from its final database; -D slice_views=DIR points at others, such as those of a placed slice
[vars]
slice_views = "build/wbd_slice/views"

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

# Hardened slice partition, placed four times
[[macro]]
name = "wbd_slice"
lef = "$slice_views/wbd_slice.lef"
lib = { slow = "$slice_views/wbd_slice_SS.lib", typical = "$slice_views/wbd_slice_TT.lib", fast = "$slice_views/wbd_slice_FF.lib" }
gds = "build/wbd_slice/results/6_final.gds"

[[allow]]
what = "constant_output"
names = ["stat_data[42]", "stat_data[43]", "stat_data[44]", "stat_data[45]", "stat_data[46]", "stat_data[47]",
  "stat_data[48]", "stat_data[49]", "stat_data[50]", "stat_data[51]", "stat_data[52]", "stat_data[53]",
  "stat_data[54]", "stat_data[55]", "stat_data[56]", "stat_data[57]", "stat_data[58]", "stat_data[59]",
  "stat_data[62]", "stat_data[63]"]
reason = "no status record kind names bits 59 to 42, and the four kinds leave bits 63 and 62 of the kind at 0 (interface specification, status records)"

[[allow]]
what = "unread_input"
names = ["desc_data[42]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "fill_header[12]"]
reason = "descriptor bits 55 to 51 are reserved, weights decode alike in both formats so only format bit 43 is checked, and no fill kind reads header bit 12 (interface specification, descriptors and fill headers)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after placement"

# Feed points of the cluster's bumps over the strip (doc/floorplan.rst, Power grid)
# Each rail's bumps stand on a 50 um grid, VDD from (25, 35) and VSS from (50, 10) um. A bump is a
# 16 um pad over an M9 strap of its own net and feeds it at its centre and 6 um either side.
# make check-power-sources compares these with the points that the floorplan finds under the bumps.
[power]
sources.VDD = [
  # bumps at y = 35 um
  ["M9", 25.0, 29.0], ["M9", 25.0, 35.0], ["M9", 25.0, 41.0],
  ["M9", 75.0, 29.0], ["M9", 75.0, 35.0], ["M9", 75.0, 41.0],
  ["M9", 125.0, 29.0], ["M9", 125.0, 35.0], ["M9", 125.0, 41.0],
  ["M9", 175.0, 29.0], ["M9", 175.0, 35.0], ["M9", 175.0, 41.0],
  ["M9", 225.0, 29.0], ["M9", 225.0, 35.0], ["M9", 225.0, 41.0],
  ["M9", 275.0, 29.0], ["M9", 275.0, 35.0], ["M9", 275.0, 41.0],
  ["M9", 325.0, 29.0], ["M9", 325.0, 35.0], ["M9", 325.0, 41.0],
  ["M9", 375.0, 29.0], ["M9", 375.0, 35.0], ["M9", 375.0, 41.0],
  ["M9", 425.0, 29.0], ["M9", 425.0, 35.0], ["M9", 425.0, 41.0],
  ["M9", 475.0, 29.0], ["M9", 475.0, 35.0], ["M9", 475.0, 41.0],
  ["M9", 525.0, 29.0], ["M9", 525.0, 35.0], ["M9", 525.0, 41.0],
  ["M9", 575.0, 29.0], ["M9", 575.0, 35.0], ["M9", 575.0, 41.0],
  ["M9", 625.0, 29.0], ["M9", 625.0, 35.0], ["M9", 625.0, 41.0],
  ["M9", 675.0, 29.0], ["M9", 675.0, 35.0], ["M9", 675.0, 41.0],
  ["M9", 725.0, 29.0], ["M9", 725.0, 35.0], ["M9", 725.0, 41.0],
  ["M9", 775.0, 29.0], ["M9", 775.0, 35.0], ["M9", 775.0, 41.0],
  ["M9", 825.0, 29.0], ["M9", 825.0, 35.0], ["M9", 825.0, 41.0],
  # bumps at y = 85 um
  ["M9", 25.0, 79.0], ["M9", 25.0, 85.0], ["M9", 25.0, 91.0],
  ["M9", 75.0, 79.0], ["M9", 75.0, 85.0], ["M9", 75.0, 91.0],
  ["M9", 125.0, 79.0], ["M9", 125.0, 85.0], ["M9", 125.0, 91.0],
  ["M9", 175.0, 79.0], ["M9", 175.0, 85.0], ["M9", 175.0, 91.0],
  ["M9", 225.0, 79.0], ["M9", 225.0, 85.0], ["M9", 225.0, 91.0],
  ["M9", 275.0, 79.0], ["M9", 275.0, 85.0], ["M9", 275.0, 91.0],
  ["M9", 325.0, 79.0], ["M9", 325.0, 85.0], ["M9", 325.0, 91.0],
  ["M9", 375.0, 79.0], ["M9", 375.0, 85.0], ["M9", 375.0, 91.0],
  ["M9", 425.0, 79.0], ["M9", 425.0, 85.0], ["M9", 425.0, 91.0],
  ["M9", 475.0, 79.0], ["M9", 475.0, 85.0], ["M9", 475.0, 91.0],
  ["M9", 525.0, 79.0], ["M9", 525.0, 85.0], ["M9", 525.0, 91.0],
  ["M9", 575.0, 79.0], ["M9", 575.0, 85.0], ["M9", 575.0, 91.0],
  ["M9", 625.0, 79.0], ["M9", 625.0, 85.0], ["M9", 625.0, 91.0],
  ["M9", 675.0, 79.0], ["M9", 675.0, 85.0], ["M9", 675.0, 91.0],
  ["M9", 725.0, 79.0], ["M9", 725.0, 85.0], ["M9", 725.0, 91.0],
  ["M9", 775.0, 79.0], ["M9", 775.0, 85.0], ["M9", 775.0, 91.0],
  ["M9", 825.0, 79.0], ["M9", 825.0, 85.0], ["M9", 825.0, 91.0],
  # bumps at y = 135 um
  ["M9", 25.0, 129.0], ["M9", 25.0, 135.0], ["M9", 25.0, 141.0],
  ["M9", 75.0, 129.0], ["M9", 75.0, 135.0], ["M9", 75.0, 141.0],
  ["M9", 125.0, 129.0], ["M9", 125.0, 135.0], ["M9", 125.0, 141.0],
  ["M9", 175.0, 129.0], ["M9", 175.0, 135.0], ["M9", 175.0, 141.0],
  ["M9", 225.0, 129.0], ["M9", 225.0, 135.0], ["M9", 225.0, 141.0],
  ["M9", 275.0, 129.0], ["M9", 275.0, 135.0], ["M9", 275.0, 141.0],
  ["M9", 325.0, 129.0], ["M9", 325.0, 135.0], ["M9", 325.0, 141.0],
  ["M9", 375.0, 129.0], ["M9", 375.0, 135.0], ["M9", 375.0, 141.0],
  ["M9", 425.0, 129.0], ["M9", 425.0, 135.0], ["M9", 425.0, 141.0],
  ["M9", 475.0, 129.0], ["M9", 475.0, 135.0], ["M9", 475.0, 141.0],
  ["M9", 525.0, 129.0], ["M9", 525.0, 135.0], ["M9", 525.0, 141.0],
  ["M9", 575.0, 129.0], ["M9", 575.0, 135.0], ["M9", 575.0, 141.0],
  ["M9", 625.0, 129.0], ["M9", 625.0, 135.0], ["M9", 625.0, 141.0],
  ["M9", 675.0, 129.0], ["M9", 675.0, 135.0], ["M9", 675.0, 141.0],
  ["M9", 725.0, 129.0], ["M9", 725.0, 135.0], ["M9", 725.0, 141.0],
  ["M9", 775.0, 129.0], ["M9", 775.0, 135.0], ["M9", 775.0, 141.0],
  ["M9", 825.0, 129.0], ["M9", 825.0, 135.0], ["M9", 825.0, 141.0],
]
sources.VSS = [
  # bumps at y = 10 um
  ["M9", 50.0, 4.0], ["M9", 50.0, 10.0], ["M9", 50.0, 16.0],
  ["M9", 100.0, 4.0], ["M9", 100.0, 10.0], ["M9", 100.0, 16.0],
  ["M9", 150.0, 4.0], ["M9", 150.0, 10.0], ["M9", 150.0, 16.0],
  ["M9", 200.0, 4.0], ["M9", 200.0, 10.0], ["M9", 200.0, 16.0],
  ["M9", 250.0, 4.0], ["M9", 250.0, 10.0], ["M9", 250.0, 16.0],
  ["M9", 300.0, 4.0], ["M9", 300.0, 10.0], ["M9", 300.0, 16.0],
  ["M9", 350.0, 4.0], ["M9", 350.0, 10.0], ["M9", 350.0, 16.0],
  ["M9", 400.0, 4.0], ["M9", 400.0, 10.0], ["M9", 400.0, 16.0],
  ["M9", 450.0, 4.0], ["M9", 450.0, 10.0], ["M9", 450.0, 16.0],
  ["M9", 500.0, 4.0], ["M9", 500.0, 10.0], ["M9", 500.0, 16.0],
  ["M9", 550.0, 4.0], ["M9", 550.0, 10.0], ["M9", 550.0, 16.0],
  ["M9", 600.0, 4.0], ["M9", 600.0, 10.0], ["M9", 600.0, 16.0],
  ["M9", 650.0, 4.0], ["M9", 650.0, 10.0], ["M9", 650.0, 16.0],
  ["M9", 700.0, 4.0], ["M9", 700.0, 10.0], ["M9", 700.0, 16.0],
  ["M9", 750.0, 4.0], ["M9", 750.0, 10.0], ["M9", 750.0, 16.0],
  ["M9", 800.0, 4.0], ["M9", 800.0, 10.0], ["M9", 800.0, 16.0],
  # bumps at y = 60 um
  ["M9", 50.0, 54.0], ["M9", 50.0, 60.0], ["M9", 50.0, 66.0],
  ["M9", 100.0, 54.0], ["M9", 100.0, 60.0], ["M9", 100.0, 66.0],
  ["M9", 150.0, 54.0], ["M9", 150.0, 60.0], ["M9", 150.0, 66.0],
  ["M9", 200.0, 54.0], ["M9", 200.0, 60.0], ["M9", 200.0, 66.0],
  ["M9", 250.0, 54.0], ["M9", 250.0, 60.0], ["M9", 250.0, 66.0],
  ["M9", 300.0, 54.0], ["M9", 300.0, 60.0], ["M9", 300.0, 66.0],
  ["M9", 350.0, 54.0], ["M9", 350.0, 60.0], ["M9", 350.0, 66.0],
  ["M9", 400.0, 54.0], ["M9", 400.0, 60.0], ["M9", 400.0, 66.0],
  ["M9", 450.0, 54.0], ["M9", 450.0, 60.0], ["M9", 450.0, 66.0],
  ["M9", 500.0, 54.0], ["M9", 500.0, 60.0], ["M9", 500.0, 66.0],
  ["M9", 550.0, 54.0], ["M9", 550.0, 60.0], ["M9", 550.0, 66.0],
  ["M9", 600.0, 54.0], ["M9", 600.0, 60.0], ["M9", 600.0, 66.0],
  ["M9", 650.0, 54.0], ["M9", 650.0, 60.0], ["M9", 650.0, 66.0],
  ["M9", 700.0, 54.0], ["M9", 700.0, 60.0], ["M9", 700.0, 66.0],
  ["M9", 750.0, 54.0], ["M9", 750.0, 60.0], ["M9", 750.0, 66.0],
  ["M9", 800.0, 54.0], ["M9", 800.0, 60.0], ["M9", 800.0, 66.0],
  # bumps at y = 110 um
  ["M9", 50.0, 104.0], ["M9", 50.0, 110.0], ["M9", 50.0, 116.0],
  ["M9", 100.0, 104.0], ["M9", 100.0, 110.0], ["M9", 100.0, 116.0],
  ["M9", 150.0, 104.0], ["M9", 150.0, 110.0], ["M9", 150.0, 116.0],
  ["M9", 200.0, 104.0], ["M9", 200.0, 110.0], ["M9", 200.0, 116.0],
  ["M9", 250.0, 104.0], ["M9", 250.0, 110.0], ["M9", 250.0, 116.0],
  ["M9", 300.0, 104.0], ["M9", 300.0, 110.0], ["M9", 300.0, 116.0],
  ["M9", 350.0, 104.0], ["M9", 350.0, 110.0], ["M9", 350.0, 116.0],
  ["M9", 400.0, 104.0], ["M9", 400.0, 110.0], ["M9", 400.0, 116.0],
  ["M9", 450.0, 104.0], ["M9", 450.0, 110.0], ["M9", 450.0, 116.0],
  ["M9", 500.0, 104.0], ["M9", 500.0, 110.0], ["M9", 500.0, 116.0],
  ["M9", 550.0, 104.0], ["M9", 550.0, 110.0], ["M9", 550.0, 116.0],
  ["M9", 600.0, 104.0], ["M9", 600.0, 110.0], ["M9", 600.0, 116.0],
  ["M9", 650.0, 104.0], ["M9", 650.0, 110.0], ["M9", 650.0, 116.0],
  ["M9", 700.0, 104.0], ["M9", 700.0, 110.0], ["M9", 700.0, 116.0],
  ["M9", 750.0, 104.0], ["M9", 750.0, 110.0], ["M9", 750.0, 116.0],
  ["M9", 800.0, 104.0], ["M9", 800.0, 110.0], ["M9", 800.0, 116.0],
  # bumps at y = 160 um
  ["M9", 50.0, 154.0], ["M9", 50.0, 160.0], ["M9", 50.0, 166.0],
  ["M9", 100.0, 154.0], ["M9", 100.0, 160.0], ["M9", 100.0, 166.0],
  ["M9", 150.0, 154.0], ["M9", 150.0, 160.0], ["M9", 150.0, 166.0],
  ["M9", 200.0, 154.0], ["M9", 200.0, 160.0], ["M9", 200.0, 166.0],
  ["M9", 250.0, 154.0], ["M9", 250.0, 160.0], ["M9", 250.0, 166.0],
  ["M9", 300.0, 154.0], ["M9", 300.0, 160.0], ["M9", 300.0, 166.0],
  ["M9", 350.0, 154.0], ["M9", 350.0, 160.0], ["M9", 350.0, 166.0],
  ["M9", 400.0, 154.0], ["M9", 400.0, 160.0], ["M9", 400.0, 166.0],
  ["M9", 450.0, 154.0], ["M9", 450.0, 160.0], ["M9", 450.0, 166.0],
  ["M9", 500.0, 154.0], ["M9", 500.0, 160.0], ["M9", 500.0, 166.0],
  ["M9", 550.0, 154.0], ["M9", 550.0, 160.0], ["M9", 550.0, 166.0],
  ["M9", 600.0, 154.0], ["M9", 600.0, 160.0], ["M9", 600.0, 166.0],
  ["M9", 650.0, 154.0], ["M9", 650.0, 160.0], ["M9", 650.0, 166.0],
  ["M9", 700.0, 154.0], ["M9", 700.0, 160.0], ["M9", 700.0, 166.0],
  ["M9", 750.0, 154.0], ["M9", 750.0, 160.0], ["M9", 750.0, 166.0],
  ["M9", 800.0, 154.0], ["M9", 800.0, 160.0], ["M9", 800.0, 166.0],
]
