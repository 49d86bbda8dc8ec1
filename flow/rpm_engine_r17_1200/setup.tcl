# rpm_engine of release 1.7 at the 1.2 GHz speed grade: release 1.4's setup with the edge rows left out

source flow/rpm_engine_1200/setup.tcl
set edge_rows_clear 1
