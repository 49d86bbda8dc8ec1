# rpm_slice of release 1.7 at 1.125 GHz: release 1.3's settings with the changes below

source flow/rpm_slice/settings.tcl

# Outline
# Release 1.3's outline, with the rows on the north and south edges left out
set outline_rows 361
set edge_rows_clear 1

# Routed ECO
# The grade's swap back to LVT, with its target and margin
set vt_target_pct 22.0
set vt_margin 15
