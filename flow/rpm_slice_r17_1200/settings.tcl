# rpm_slice of release 1.7 at the 1.2 GHz speed grade: release 1.4's settings with the edge rows left out

source flow/rpm_slice_1200/settings.tcl
set edge_rows_clear 1
