# Figures of release 1.0 that the release targets of the top compare against
# From the release 1.0 sign-off run of the top (report.json, name wbd, run from a clean clone of
# b3e7b96), and the hold buffers in that release's routed slice netlist (instances named hold*).
figure,value
cell_area_um2,5161.7574
clock_power_mw,1.8817396683996623
power_mw,254.42752743130336
slice_hold_cells,3929
