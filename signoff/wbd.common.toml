# Como-WBD top level, the part that every build of the top shares
design = "design.json"

# The slice's views from its final database; -D slice_views=DIR points at others, such as those of a placed slice
[vars]
slice_views = "build/wbd_slice/views"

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

# Feed points of the cluster's bumps over the strip (floorplan document, Power grid)
# Each rail's bumps stand on a 50 um grid, VDD from (25, 35) and VSS from (50, 10) um. A bump is a
# 16 um pad joined to every M9 strap of its own net under it, four for VDD and three for VSS, and
# feeds each at its centre line and 6 um either side. The points are those that the floorplan
# writes, one line a bump (make check-power-sources compares them, and with --write on the
# script writes these lists).
[power]
sources.VDD = [
  # bumps at y = 35 um
  ["M9", 17.5, 29], ["M9", 17.5, 35], ["M9", 17.5, 41], ["M9", 22.5, 29], ["M9", 22.5, 35], ["M9", 22.5, 41], ["M9", 27.5, 29], ["M9", 27.5, 35], ["M9", 27.5, 41], ["M9", 32.5, 29], ["M9", 32.5, 35], ["M9", 32.5, 41],
  ["M9", 67.5, 29], ["M9", 67.5, 35], ["M9", 67.5, 41], ["M9", 72.5, 29], ["M9", 72.5, 35], ["M9", 72.5, 41], ["M9", 77.5, 29], ["M9", 77.5, 35], ["M9", 77.5, 41], ["M9", 82.5, 29], ["M9", 82.5, 35], ["M9", 82.5, 41],
  ["M9", 117.5, 29], ["M9", 117.5, 35], ["M9", 117.5, 41], ["M9", 122.5, 29], ["M9", 122.5, 35], ["M9", 122.5, 41], ["M9", 127.5, 29], ["M9", 127.5, 35], ["M9", 127.5, 41], ["M9", 132.5, 29], ["M9", 132.5, 35], ["M9", 132.5, 41],
  ["M9", 167.5, 29], ["M9", 167.5, 35], ["M9", 167.5, 41], ["M9", 172.5, 29], ["M9", 172.5, 35], ["M9", 172.5, 41], ["M9", 177.5, 29], ["M9", 177.5, 35], ["M9", 177.5, 41], ["M9", 182.5, 29], ["M9", 182.5, 35], ["M9", 182.5, 41],
  ["M9", 217.5, 29], ["M9", 217.5, 35], ["M9", 217.5, 41], ["M9", 222.5, 29], ["M9", 222.5, 35], ["M9", 222.5, 41], ["M9", 227.5, 29], ["M9", 227.5, 35], ["M9", 227.5, 41], ["M9", 232.5, 29], ["M9", 232.5, 35], ["M9", 232.5, 41],
  ["M9", 267.5, 29], ["M9", 267.5, 35], ["M9", 267.5, 41], ["M9", 272.5, 29], ["M9", 272.5, 35], ["M9", 272.5, 41], ["M9", 277.5, 29], ["M9", 277.5, 35], ["M9", 277.5, 41], ["M9", 282.5, 29], ["M9", 282.5, 35], ["M9", 282.5, 41],
  ["M9", 317.5, 29], ["M9", 317.5, 35], ["M9", 317.5, 41], ["M9", 322.5, 29], ["M9", 322.5, 35], ["M9", 322.5, 41], ["M9", 327.5, 29], ["M9", 327.5, 35], ["M9", 327.5, 41], ["M9", 332.5, 29], ["M9", 332.5, 35], ["M9", 332.5, 41],
  ["M9", 367.5, 29], ["M9", 367.5, 35], ["M9", 367.5, 41], ["M9", 372.5, 29], ["M9", 372.5, 35], ["M9", 372.5, 41], ["M9", 377.5, 29], ["M9", 377.5, 35], ["M9", 377.5, 41], ["M9", 382.5, 29], ["M9", 382.5, 35], ["M9", 382.5, 41],
  ["M9", 417.5, 29], ["M9", 417.5, 35], ["M9", 417.5, 41], ["M9", 422.5, 29], ["M9", 422.5, 35], ["M9", 422.5, 41], ["M9", 427.5, 29], ["M9", 427.5, 35], ["M9", 427.5, 41], ["M9", 432.5, 29], ["M9", 432.5, 35], ["M9", 432.5, 41],
  ["M9", 467.5, 29], ["M9", 467.5, 35], ["M9", 467.5, 41], ["M9", 472.5, 29], ["M9", 472.5, 35], ["M9", 472.5, 41], ["M9", 477.5, 29], ["M9", 477.5, 35], ["M9", 477.5, 41], ["M9", 482.5, 29], ["M9", 482.5, 35], ["M9", 482.5, 41],
  ["M9", 517.5, 29], ["M9", 517.5, 35], ["M9", 517.5, 41], ["M9", 522.5, 29], ["M9", 522.5, 35], ["M9", 522.5, 41], ["M9", 527.5, 29], ["M9", 527.5, 35], ["M9", 527.5, 41], ["M9", 532.5, 29], ["M9", 532.5, 35], ["M9", 532.5, 41],
  ["M9", 567.5, 29], ["M9", 567.5, 35], ["M9", 567.5, 41], ["M9", 572.5, 29], ["M9", 572.5, 35], ["M9", 572.5, 41], ["M9", 577.5, 29], ["M9", 577.5, 35], ["M9", 577.5, 41], ["M9", 582.5, 29], ["M9", 582.5, 35], ["M9", 582.5, 41],
  ["M9", 617.5, 29], ["M9", 617.5, 35], ["M9", 617.5, 41], ["M9", 622.5, 29], ["M9", 622.5, 35], ["M9", 622.5, 41], ["M9", 627.5, 29], ["M9", 627.5, 35], ["M9", 627.5, 41], ["M9", 632.5, 29], ["M9", 632.5, 35], ["M9", 632.5, 41],
  ["M9", 667.5, 29], ["M9", 667.5, 35], ["M9", 667.5, 41], ["M9", 672.5, 29], ["M9", 672.5, 35], ["M9", 672.5, 41], ["M9", 677.5, 29], ["M9", 677.5, 35], ["M9", 677.5, 41], ["M9", 682.5, 29], ["M9", 682.5, 35], ["M9", 682.5, 41],
  ["M9", 717.5, 29], ["M9", 717.5, 35], ["M9", 717.5, 41], ["M9", 722.5, 29], ["M9", 722.5, 35], ["M9", 722.5, 41], ["M9", 727.5, 29], ["M9", 727.5, 35], ["M9", 727.5, 41], ["M9", 732.5, 29], ["M9", 732.5, 35], ["M9", 732.5, 41],
  ["M9", 767.5, 29], ["M9", 767.5, 35], ["M9", 767.5, 41], ["M9", 772.5, 29], ["M9", 772.5, 35], ["M9", 772.5, 41], ["M9", 777.5, 29], ["M9", 777.5, 35], ["M9", 777.5, 41], ["M9", 782.5, 29], ["M9", 782.5, 35], ["M9", 782.5, 41],
  ["M9", 817.5, 29], ["M9", 817.5, 35], ["M9", 817.5, 41], ["M9", 822.5, 29], ["M9", 822.5, 35], ["M9", 822.5, 41], ["M9", 827.5, 29], ["M9", 827.5, 35], ["M9", 827.5, 41], ["M9", 832.5, 29], ["M9", 832.5, 35], ["M9", 832.5, 41],
  # bumps at y = 85 um
  ["M9", 17.5, 79], ["M9", 17.5, 85], ["M9", 17.5, 91], ["M9", 22.5, 79], ["M9", 22.5, 85], ["M9", 22.5, 91], ["M9", 27.5, 79], ["M9", 27.5, 85], ["M9", 27.5, 91], ["M9", 32.5, 79], ["M9", 32.5, 85], ["M9", 32.5, 91],
  ["M9", 67.5, 79], ["M9", 67.5, 85], ["M9", 67.5, 91], ["M9", 72.5, 79], ["M9", 72.5, 85], ["M9", 72.5, 91], ["M9", 77.5, 79], ["M9", 77.5, 85], ["M9", 77.5, 91], ["M9", 82.5, 79], ["M9", 82.5, 85], ["M9", 82.5, 91],
  ["M9", 117.5, 79], ["M9", 117.5, 85], ["M9", 117.5, 91], ["M9", 122.5, 79], ["M9", 122.5, 85], ["M9", 122.5, 91], ["M9", 127.5, 79], ["M9", 127.5, 85], ["M9", 127.5, 91], ["M9", 132.5, 79], ["M9", 132.5, 85], ["M9", 132.5, 91],
  ["M9", 167.5, 79], ["M9", 167.5, 85], ["M9", 167.5, 91], ["M9", 172.5, 79], ["M9", 172.5, 85], ["M9", 172.5, 91], ["M9", 177.5, 79], ["M9", 177.5, 85], ["M9", 177.5, 91], ["M9", 182.5, 79], ["M9", 182.5, 85], ["M9", 182.5, 91],
  ["M9", 217.5, 79], ["M9", 217.5, 85], ["M9", 217.5, 91], ["M9", 222.5, 79], ["M9", 222.5, 85], ["M9", 222.5, 91], ["M9", 227.5, 79], ["M9", 227.5, 85], ["M9", 227.5, 91], ["M9", 232.5, 79], ["M9", 232.5, 85], ["M9", 232.5, 91],
  ["M9", 267.5, 79], ["M9", 267.5, 85], ["M9", 267.5, 91], ["M9", 272.5, 79], ["M9", 272.5, 85], ["M9", 272.5, 91], ["M9", 277.5, 79], ["M9", 277.5, 85], ["M9", 277.5, 91], ["M9", 282.5, 79], ["M9", 282.5, 85], ["M9", 282.5, 91],
  ["M9", 317.5, 79], ["M9", 317.5, 85], ["M9", 317.5, 91], ["M9", 322.5, 79], ["M9", 322.5, 85], ["M9", 322.5, 91], ["M9", 327.5, 79], ["M9", 327.5, 85], ["M9", 327.5, 91], ["M9", 332.5, 79], ["M9", 332.5, 85], ["M9", 332.5, 91],
  ["M9", 367.5, 79], ["M9", 367.5, 85], ["M9", 367.5, 91], ["M9", 372.5, 79], ["M9", 372.5, 85], ["M9", 372.5, 91], ["M9", 377.5, 79], ["M9", 377.5, 85], ["M9", 377.5, 91], ["M9", 382.5, 79], ["M9", 382.5, 85], ["M9", 382.5, 91],
  ["M9", 417.5, 79], ["M9", 417.5, 85], ["M9", 417.5, 91], ["M9", 422.5, 79], ["M9", 422.5, 85], ["M9", 422.5, 91], ["M9", 427.5, 79], ["M9", 427.5, 85], ["M9", 427.5, 91], ["M9", 432.5, 79], ["M9", 432.5, 85], ["M9", 432.5, 91],
  ["M9", 467.5, 79], ["M9", 467.5, 85], ["M9", 467.5, 91], ["M9", 472.5, 79], ["M9", 472.5, 85], ["M9", 472.5, 91], ["M9", 477.5, 79], ["M9", 477.5, 85], ["M9", 477.5, 91], ["M9", 482.5, 79], ["M9", 482.5, 85], ["M9", 482.5, 91],
  ["M9", 517.5, 79], ["M9", 517.5, 85], ["M9", 517.5, 91], ["M9", 522.5, 79], ["M9", 522.5, 85], ["M9", 522.5, 91], ["M9", 527.5, 79], ["M9", 527.5, 85], ["M9", 527.5, 91], ["M9", 532.5, 79], ["M9", 532.5, 85], ["M9", 532.5, 91],
  ["M9", 567.5, 79], ["M9", 567.5, 85], ["M9", 567.5, 91], ["M9", 572.5, 79], ["M9", 572.5, 85], ["M9", 572.5, 91], ["M9", 577.5, 79], ["M9", 577.5, 85], ["M9", 577.5, 91], ["M9", 582.5, 79], ["M9", 582.5, 85], ["M9", 582.5, 91],
  ["M9", 617.5, 79], ["M9", 617.5, 85], ["M9", 617.5, 91], ["M9", 622.5, 79], ["M9", 622.5, 85], ["M9", 622.5, 91], ["M9", 627.5, 79], ["M9", 627.5, 85], ["M9", 627.5, 91], ["M9", 632.5, 79], ["M9", 632.5, 85], ["M9", 632.5, 91],
  ["M9", 667.5, 79], ["M9", 667.5, 85], ["M9", 667.5, 91], ["M9", 672.5, 79], ["M9", 672.5, 85], ["M9", 672.5, 91], ["M9", 677.5, 79], ["M9", 677.5, 85], ["M9", 677.5, 91], ["M9", 682.5, 79], ["M9", 682.5, 85], ["M9", 682.5, 91],
  ["M9", 717.5, 79], ["M9", 717.5, 85], ["M9", 717.5, 91], ["M9", 722.5, 79], ["M9", 722.5, 85], ["M9", 722.5, 91], ["M9", 727.5, 79], ["M9", 727.5, 85], ["M9", 727.5, 91], ["M9", 732.5, 79], ["M9", 732.5, 85], ["M9", 732.5, 91],
  ["M9", 767.5, 79], ["M9", 767.5, 85], ["M9", 767.5, 91], ["M9", 772.5, 79], ["M9", 772.5, 85], ["M9", 772.5, 91], ["M9", 777.5, 79], ["M9", 777.5, 85], ["M9", 777.5, 91], ["M9", 782.5, 79], ["M9", 782.5, 85], ["M9", 782.5, 91],
  ["M9", 817.5, 79], ["M9", 817.5, 85], ["M9", 817.5, 91], ["M9", 822.5, 79], ["M9", 822.5, 85], ["M9", 822.5, 91], ["M9", 827.5, 79], ["M9", 827.5, 85], ["M9", 827.5, 91], ["M9", 832.5, 79], ["M9", 832.5, 85], ["M9", 832.5, 91],
  # bumps at y = 135 um
  ["M9", 17.5, 129], ["M9", 17.5, 135], ["M9", 17.5, 141], ["M9", 22.5, 129], ["M9", 22.5, 135], ["M9", 22.5, 141], ["M9", 27.5, 129], ["M9", 27.5, 135], ["M9", 27.5, 141], ["M9", 32.5, 129], ["M9", 32.5, 135], ["M9", 32.5, 141],
  ["M9", 67.5, 129], ["M9", 67.5, 135], ["M9", 67.5, 141], ["M9", 72.5, 129], ["M9", 72.5, 135], ["M9", 72.5, 141], ["M9", 77.5, 129], ["M9", 77.5, 135], ["M9", 77.5, 141], ["M9", 82.5, 129], ["M9", 82.5, 135], ["M9", 82.5, 141],
  ["M9", 117.5, 129], ["M9", 117.5, 135], ["M9", 117.5, 141], ["M9", 122.5, 129], ["M9", 122.5, 135], ["M9", 122.5, 141], ["M9", 127.5, 129], ["M9", 127.5, 135], ["M9", 127.5, 141], ["M9", 132.5, 129], ["M9", 132.5, 135], ["M9", 132.5, 141],
  ["M9", 167.5, 129], ["M9", 167.5, 135], ["M9", 167.5, 141], ["M9", 172.5, 129], ["M9", 172.5, 135], ["M9", 172.5, 141], ["M9", 177.5, 129], ["M9", 177.5, 135], ["M9", 177.5, 141], ["M9", 182.5, 129], ["M9", 182.5, 135], ["M9", 182.5, 141],
  ["M9", 217.5, 129], ["M9", 217.5, 135], ["M9", 217.5, 141], ["M9", 222.5, 129], ["M9", 222.5, 135], ["M9", 222.5, 141], ["M9", 227.5, 129], ["M9", 227.5, 135], ["M9", 227.5, 141], ["M9", 232.5, 129], ["M9", 232.5, 135], ["M9", 232.5, 141],
  ["M9", 267.5, 129], ["M9", 267.5, 135], ["M9", 267.5, 141], ["M9", 272.5, 129], ["M9", 272.5, 135], ["M9", 272.5, 141], ["M9", 277.5, 129], ["M9", 277.5, 135], ["M9", 277.5, 141], ["M9", 282.5, 129], ["M9", 282.5, 135], ["M9", 282.5, 141],
  ["M9", 317.5, 129], ["M9", 317.5, 135], ["M9", 317.5, 141], ["M9", 322.5, 129], ["M9", 322.5, 135], ["M9", 322.5, 141], ["M9", 327.5, 129], ["M9", 327.5, 135], ["M9", 327.5, 141], ["M9", 332.5, 129], ["M9", 332.5, 135], ["M9", 332.5, 141],
  ["M9", 367.5, 129], ["M9", 367.5, 135], ["M9", 367.5, 141], ["M9", 372.5, 129], ["M9", 372.5, 135], ["M9", 372.5, 141], ["M9", 377.5, 129], ["M9", 377.5, 135], ["M9", 377.5, 141], ["M9", 382.5, 129], ["M9", 382.5, 135], ["M9", 382.5, 141],
  ["M9", 417.5, 129], ["M9", 417.5, 135], ["M9", 417.5, 141], ["M9", 422.5, 129], ["M9", 422.5, 135], ["M9", 422.5, 141], ["M9", 427.5, 129], ["M9", 427.5, 135], ["M9", 427.5, 141], ["M9", 432.5, 129], ["M9", 432.5, 135], ["M9", 432.5, 141],
  ["M9", 467.5, 129], ["M9", 467.5, 135], ["M9", 467.5, 141], ["M9", 472.5, 129], ["M9", 472.5, 135], ["M9", 472.5, 141], ["M9", 477.5, 129], ["M9", 477.5, 135], ["M9", 477.5, 141], ["M9", 482.5, 129], ["M9", 482.5, 135], ["M9", 482.5, 141],
  ["M9", 517.5, 129], ["M9", 517.5, 135], ["M9", 517.5, 141], ["M9", 522.5, 129], ["M9", 522.5, 135], ["M9", 522.5, 141], ["M9", 527.5, 129], ["M9", 527.5, 135], ["M9", 527.5, 141], ["M9", 532.5, 129], ["M9", 532.5, 135], ["M9", 532.5, 141],
  ["M9", 567.5, 129], ["M9", 567.5, 135], ["M9", 567.5, 141], ["M9", 572.5, 129], ["M9", 572.5, 135], ["M9", 572.5, 141], ["M9", 577.5, 129], ["M9", 577.5, 135], ["M9", 577.5, 141], ["M9", 582.5, 129], ["M9", 582.5, 135], ["M9", 582.5, 141],
  ["M9", 617.5, 129], ["M9", 617.5, 135], ["M9", 617.5, 141], ["M9", 622.5, 129], ["M9", 622.5, 135], ["M9", 622.5, 141], ["M9", 627.5, 129], ["M9", 627.5, 135], ["M9", 627.5, 141], ["M9", 632.5, 129], ["M9", 632.5, 135], ["M9", 632.5, 141],
  ["M9", 667.5, 129], ["M9", 667.5, 135], ["M9", 667.5, 141], ["M9", 672.5, 129], ["M9", 672.5, 135], ["M9", 672.5, 141], ["M9", 677.5, 129], ["M9", 677.5, 135], ["M9", 677.5, 141], ["M9", 682.5, 129], ["M9", 682.5, 135], ["M9", 682.5, 141],
  ["M9", 717.5, 129], ["M9", 717.5, 135], ["M9", 717.5, 141], ["M9", 722.5, 129], ["M9", 722.5, 135], ["M9", 722.5, 141], ["M9", 727.5, 129], ["M9", 727.5, 135], ["M9", 727.5, 141], ["M9", 732.5, 129], ["M9", 732.5, 135], ["M9", 732.5, 141],
  ["M9", 767.5, 129], ["M9", 767.5, 135], ["M9", 767.5, 141], ["M9", 772.5, 129], ["M9", 772.5, 135], ["M9", 772.5, 141], ["M9", 777.5, 129], ["M9", 777.5, 135], ["M9", 777.5, 141], ["M9", 782.5, 129], ["M9", 782.5, 135], ["M9", 782.5, 141],
  ["M9", 817.5, 129], ["M9", 817.5, 135], ["M9", 817.5, 141], ["M9", 822.5, 129], ["M9", 822.5, 135], ["M9", 822.5, 141], ["M9", 827.5, 129], ["M9", 827.5, 135], ["M9", 827.5, 141], ["M9", 832.5, 129], ["M9", 832.5, 135], ["M9", 832.5, 141],
]
sources.VSS = [
  # bumps at y = 10 um
  ["M9", 45, 4], ["M9", 45, 10], ["M9", 45, 16], ["M9", 50, 4], ["M9", 50, 10], ["M9", 50, 16], ["M9", 55, 4], ["M9", 55, 10], ["M9", 55, 16],
  ["M9", 95, 4], ["M9", 95, 10], ["M9", 95, 16], ["M9", 100, 4], ["M9", 100, 10], ["M9", 100, 16], ["M9", 105, 4], ["M9", 105, 10], ["M9", 105, 16],
  ["M9", 145, 4], ["M9", 145, 10], ["M9", 145, 16], ["M9", 150, 4], ["M9", 150, 10], ["M9", 150, 16], ["M9", 155, 4], ["M9", 155, 10], ["M9", 155, 16],
  ["M9", 195, 4], ["M9", 195, 10], ["M9", 195, 16], ["M9", 200, 4], ["M9", 200, 10], ["M9", 200, 16], ["M9", 205, 4], ["M9", 205, 10], ["M9", 205, 16],
  ["M9", 245, 4], ["M9", 245, 10], ["M9", 245, 16], ["M9", 250, 4], ["M9", 250, 10], ["M9", 250, 16], ["M9", 255, 4], ["M9", 255, 10], ["M9", 255, 16],
  ["M9", 295, 4], ["M9", 295, 10], ["M9", 295, 16], ["M9", 300, 4], ["M9", 300, 10], ["M9", 300, 16], ["M9", 305, 4], ["M9", 305, 10], ["M9", 305, 16],
  ["M9", 345, 4], ["M9", 345, 10], ["M9", 345, 16], ["M9", 350, 4], ["M9", 350, 10], ["M9", 350, 16], ["M9", 355, 4], ["M9", 355, 10], ["M9", 355, 16],
  ["M9", 395, 4], ["M9", 395, 10], ["M9", 395, 16], ["M9", 400, 4], ["M9", 400, 10], ["M9", 400, 16], ["M9", 405, 4], ["M9", 405, 10], ["M9", 405, 16],
  ["M9", 445, 4], ["M9", 445, 10], ["M9", 445, 16], ["M9", 450, 4], ["M9", 450, 10], ["M9", 450, 16], ["M9", 455, 4], ["M9", 455, 10], ["M9", 455, 16],
  ["M9", 495, 4], ["M9", 495, 10], ["M9", 495, 16], ["M9", 500, 4], ["M9", 500, 10], ["M9", 500, 16], ["M9", 505, 4], ["M9", 505, 10], ["M9", 505, 16],
  ["M9", 545, 4], ["M9", 545, 10], ["M9", 545, 16], ["M9", 550, 4], ["M9", 550, 10], ["M9", 550, 16], ["M9", 555, 4], ["M9", 555, 10], ["M9", 555, 16],
  ["M9", 595, 4], ["M9", 595, 10], ["M9", 595, 16], ["M9", 600, 4], ["M9", 600, 10], ["M9", 600, 16], ["M9", 605, 4], ["M9", 605, 10], ["M9", 605, 16],
  ["M9", 645, 4], ["M9", 645, 10], ["M9", 645, 16], ["M9", 650, 4], ["M9", 650, 10], ["M9", 650, 16], ["M9", 655, 4], ["M9", 655, 10], ["M9", 655, 16],
  ["M9", 695, 4], ["M9", 695, 10], ["M9", 695, 16], ["M9", 700, 4], ["M9", 700, 10], ["M9", 700, 16], ["M9", 705, 4], ["M9", 705, 10], ["M9", 705, 16],
  ["M9", 745, 4], ["M9", 745, 10], ["M9", 745, 16], ["M9", 750, 4], ["M9", 750, 10], ["M9", 750, 16], ["M9", 755, 4], ["M9", 755, 10], ["M9", 755, 16],
  ["M9", 795, 4], ["M9", 795, 10], ["M9", 795, 16], ["M9", 800, 4], ["M9", 800, 10], ["M9", 800, 16], ["M9", 805, 4], ["M9", 805, 10], ["M9", 805, 16],
  # bumps at y = 60 um
  ["M9", 45, 54], ["M9", 45, 60], ["M9", 45, 66], ["M9", 50, 54], ["M9", 50, 60], ["M9", 50, 66], ["M9", 55, 54], ["M9", 55, 60], ["M9", 55, 66],
  ["M9", 95, 54], ["M9", 95, 60], ["M9", 95, 66], ["M9", 100, 54], ["M9", 100, 60], ["M9", 100, 66], ["M9", 105, 54], ["M9", 105, 60], ["M9", 105, 66],
  ["M9", 145, 54], ["M9", 145, 60], ["M9", 145, 66], ["M9", 150, 54], ["M9", 150, 60], ["M9", 150, 66], ["M9", 155, 54], ["M9", 155, 60], ["M9", 155, 66],
  ["M9", 195, 54], ["M9", 195, 60], ["M9", 195, 66], ["M9", 200, 54], ["M9", 200, 60], ["M9", 200, 66], ["M9", 205, 54], ["M9", 205, 60], ["M9", 205, 66],
  ["M9", 245, 54], ["M9", 245, 60], ["M9", 245, 66], ["M9", 250, 54], ["M9", 250, 60], ["M9", 250, 66], ["M9", 255, 54], ["M9", 255, 60], ["M9", 255, 66],
  ["M9", 295, 54], ["M9", 295, 60], ["M9", 295, 66], ["M9", 300, 54], ["M9", 300, 60], ["M9", 300, 66], ["M9", 305, 54], ["M9", 305, 60], ["M9", 305, 66],
  ["M9", 345, 54], ["M9", 345, 60], ["M9", 345, 66], ["M9", 350, 54], ["M9", 350, 60], ["M9", 350, 66], ["M9", 355, 54], ["M9", 355, 60], ["M9", 355, 66],
  ["M9", 395, 54], ["M9", 395, 60], ["M9", 395, 66], ["M9", 400, 54], ["M9", 400, 60], ["M9", 400, 66], ["M9", 405, 54], ["M9", 405, 60], ["M9", 405, 66],
  ["M9", 445, 54], ["M9", 445, 60], ["M9", 445, 66], ["M9", 450, 54], ["M9", 450, 60], ["M9", 450, 66], ["M9", 455, 54], ["M9", 455, 60], ["M9", 455, 66],
  ["M9", 495, 54], ["M9", 495, 60], ["M9", 495, 66], ["M9", 500, 54], ["M9", 500, 60], ["M9", 500, 66], ["M9", 505, 54], ["M9", 505, 60], ["M9", 505, 66],
  ["M9", 545, 54], ["M9", 545, 60], ["M9", 545, 66], ["M9", 550, 54], ["M9", 550, 60], ["M9", 550, 66], ["M9", 555, 54], ["M9", 555, 60], ["M9", 555, 66],
  ["M9", 595, 54], ["M9", 595, 60], ["M9", 595, 66], ["M9", 600, 54], ["M9", 600, 60], ["M9", 600, 66], ["M9", 605, 54], ["M9", 605, 60], ["M9", 605, 66],
  ["M9", 645, 54], ["M9", 645, 60], ["M9", 645, 66], ["M9", 650, 54], ["M9", 650, 60], ["M9", 650, 66], ["M9", 655, 54], ["M9", 655, 60], ["M9", 655, 66],
  ["M9", 695, 54], ["M9", 695, 60], ["M9", 695, 66], ["M9", 700, 54], ["M9", 700, 60], ["M9", 700, 66], ["M9", 705, 54], ["M9", 705, 60], ["M9", 705, 66],
  ["M9", 745, 54], ["M9", 745, 60], ["M9", 745, 66], ["M9", 750, 54], ["M9", 750, 60], ["M9", 750, 66], ["M9", 755, 54], ["M9", 755, 60], ["M9", 755, 66],
  ["M9", 795, 54], ["M9", 795, 60], ["M9", 795, 66], ["M9", 800, 54], ["M9", 800, 60], ["M9", 800, 66], ["M9", 805, 54], ["M9", 805, 60], ["M9", 805, 66],
  # bumps at y = 110 um
  ["M9", 45, 104], ["M9", 45, 110], ["M9", 45, 116], ["M9", 50, 104], ["M9", 50, 110], ["M9", 50, 116], ["M9", 55, 104], ["M9", 55, 110], ["M9", 55, 116],
  ["M9", 95, 104], ["M9", 95, 110], ["M9", 95, 116], ["M9", 100, 104], ["M9", 100, 110], ["M9", 100, 116], ["M9", 105, 104], ["M9", 105, 110], ["M9", 105, 116],
  ["M9", 145, 104], ["M9", 145, 110], ["M9", 145, 116], ["M9", 150, 104], ["M9", 150, 110], ["M9", 150, 116], ["M9", 155, 104], ["M9", 155, 110], ["M9", 155, 116],
  ["M9", 195, 104], ["M9", 195, 110], ["M9", 195, 116], ["M9", 200, 104], ["M9", 200, 110], ["M9", 200, 116], ["M9", 205, 104], ["M9", 205, 110], ["M9", 205, 116],
  ["M9", 245, 104], ["M9", 245, 110], ["M9", 245, 116], ["M9", 250, 104], ["M9", 250, 110], ["M9", 250, 116], ["M9", 255, 104], ["M9", 255, 110], ["M9", 255, 116],
  ["M9", 295, 104], ["M9", 295, 110], ["M9", 295, 116], ["M9", 300, 104], ["M9", 300, 110], ["M9", 300, 116], ["M9", 305, 104], ["M9", 305, 110], ["M9", 305, 116],
  ["M9", 345, 104], ["M9", 345, 110], ["M9", 345, 116], ["M9", 350, 104], ["M9", 350, 110], ["M9", 350, 116], ["M9", 355, 104], ["M9", 355, 110], ["M9", 355, 116],
  ["M9", 395, 104], ["M9", 395, 110], ["M9", 395, 116], ["M9", 400, 104], ["M9", 400, 110], ["M9", 400, 116], ["M9", 405, 104], ["M9", 405, 110], ["M9", 405, 116],
  ["M9", 445, 104], ["M9", 445, 110], ["M9", 445, 116], ["M9", 450, 104], ["M9", 450, 110], ["M9", 450, 116], ["M9", 455, 104], ["M9", 455, 110], ["M9", 455, 116],
  ["M9", 495, 104], ["M9", 495, 110], ["M9", 495, 116], ["M9", 500, 104], ["M9", 500, 110], ["M9", 500, 116], ["M9", 505, 104], ["M9", 505, 110], ["M9", 505, 116],
  ["M9", 545, 104], ["M9", 545, 110], ["M9", 545, 116], ["M9", 550, 104], ["M9", 550, 110], ["M9", 550, 116], ["M9", 555, 104], ["M9", 555, 110], ["M9", 555, 116],
  ["M9", 595, 104], ["M9", 595, 110], ["M9", 595, 116], ["M9", 600, 104], ["M9", 600, 110], ["M9", 600, 116], ["M9", 605, 104], ["M9", 605, 110], ["M9", 605, 116],
  ["M9", 645, 104], ["M9", 645, 110], ["M9", 645, 116], ["M9", 650, 104], ["M9", 650, 110], ["M9", 650, 116], ["M9", 655, 104], ["M9", 655, 110], ["M9", 655, 116],
  ["M9", 695, 104], ["M9", 695, 110], ["M9", 695, 116], ["M9", 700, 104], ["M9", 700, 110], ["M9", 700, 116], ["M9", 705, 104], ["M9", 705, 110], ["M9", 705, 116],
  ["M9", 745, 104], ["M9", 745, 110], ["M9", 745, 116], ["M9", 750, 104], ["M9", 750, 110], ["M9", 750, 116], ["M9", 755, 104], ["M9", 755, 110], ["M9", 755, 116],
  ["M9", 795, 104], ["M9", 795, 110], ["M9", 795, 116], ["M9", 800, 104], ["M9", 800, 110], ["M9", 800, 116], ["M9", 805, 104], ["M9", 805, 110], ["M9", 805, 116],
  # bumps at y = 160 um
  ["M9", 45, 154], ["M9", 45, 160], ["M9", 45, 166], ["M9", 50, 154], ["M9", 50, 160], ["M9", 50, 166], ["M9", 55, 154], ["M9", 55, 160], ["M9", 55, 166],
  ["M9", 95, 154], ["M9", 95, 160], ["M9", 95, 166], ["M9", 100, 154], ["M9", 100, 160], ["M9", 100, 166], ["M9", 105, 154], ["M9", 105, 160], ["M9", 105, 166],
  ["M9", 145, 154], ["M9", 145, 160], ["M9", 145, 166], ["M9", 150, 154], ["M9", 150, 160], ["M9", 150, 166], ["M9", 155, 154], ["M9", 155, 160], ["M9", 155, 166],
  ["M9", 195, 154], ["M9", 195, 160], ["M9", 195, 166], ["M9", 200, 154], ["M9", 200, 160], ["M9", 200, 166], ["M9", 205, 154], ["M9", 205, 160], ["M9", 205, 166],
  ["M9", 245, 154], ["M9", 245, 160], ["M9", 245, 166], ["M9", 250, 154], ["M9", 250, 160], ["M9", 250, 166], ["M9", 255, 154], ["M9", 255, 160], ["M9", 255, 166],
  ["M9", 295, 154], ["M9", 295, 160], ["M9", 295, 166], ["M9", 300, 154], ["M9", 300, 160], ["M9", 300, 166], ["M9", 305, 154], ["M9", 305, 160], ["M9", 305, 166],
  ["M9", 345, 154], ["M9", 345, 160], ["M9", 345, 166], ["M9", 350, 154], ["M9", 350, 160], ["M9", 350, 166], ["M9", 355, 154], ["M9", 355, 160], ["M9", 355, 166],
  ["M9", 395, 154], ["M9", 395, 160], ["M9", 395, 166], ["M9", 400, 154], ["M9", 400, 160], ["M9", 400, 166], ["M9", 405, 154], ["M9", 405, 160], ["M9", 405, 166],
  ["M9", 445, 154], ["M9", 445, 160], ["M9", 445, 166], ["M9", 450, 154], ["M9", 450, 160], ["M9", 450, 166], ["M9", 455, 154], ["M9", 455, 160], ["M9", 455, 166],
  ["M9", 495, 154], ["M9", 495, 160], ["M9", 495, 166], ["M9", 500, 154], ["M9", 500, 160], ["M9", 500, 166], ["M9", 505, 154], ["M9", 505, 160], ["M9", 505, 166],
  ["M9", 545, 154], ["M9", 545, 160], ["M9", 545, 166], ["M9", 550, 154], ["M9", 550, 160], ["M9", 550, 166], ["M9", 555, 154], ["M9", 555, 160], ["M9", 555, 166],
  ["M9", 595, 154], ["M9", 595, 160], ["M9", 595, 166], ["M9", 600, 154], ["M9", 600, 160], ["M9", 600, 166], ["M9", 605, 154], ["M9", 605, 160], ["M9", 605, 166],
  ["M9", 645, 154], ["M9", 645, 160], ["M9", 645, 166], ["M9", 650, 154], ["M9", 650, 160], ["M9", 650, 166], ["M9", 655, 154], ["M9", 655, 160], ["M9", 655, 166],
  ["M9", 695, 154], ["M9", 695, 160], ["M9", 695, 166], ["M9", 700, 154], ["M9", 700, 160], ["M9", 700, 166], ["M9", 705, 154], ["M9", 705, 160], ["M9", 705, 166],
  ["M9", 745, 154], ["M9", 745, 160], ["M9", 745, 166], ["M9", 750, 154], ["M9", 750, 160], ["M9", 750, 166], ["M9", 755, 154], ["M9", 755, 160], ["M9", 755, 166],
  ["M9", 795, 154], ["M9", 795, 160], ["M9", 795, 166], ["M9", 800, 154], ["M9", 800, 160], ["M9", 800, 166], ["M9", 805, 154], ["M9", 805, 160], ["M9", 805, 166],
]
