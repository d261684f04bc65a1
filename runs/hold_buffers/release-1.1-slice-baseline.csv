# Figures of the slice of release 1.1 that the slice's release targets compare against
# From the release 1.1 sign-off run of the slice (report.json, name wbd_slice, run from a clean clone of
# bff3015).
figure,value
setup_slack_ns,0.068351
hold_slack_ns,0.000265
cell_area_um2,4443.3279
power_mw,43.24801996728837
