# Figures of release 1.2 that the release 1.3 targets of the top compare against
# From the release 1.2 sign-off run of the top (report.json, name wbd, run from a clean clone of
# 2417541), and the mean clock arrival at the top's registers at SS from an ideal edge
# (wbd_SS_insertion.tcl of the top's views in the same clone).
figure,value
cell_area_um2,4428.63126
power_mw,253.1893498993521
mean_arrival_SS_ps,481.8
