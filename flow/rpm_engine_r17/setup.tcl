# rpm_engine of release 1.7 at 1.125 GHz: release 1.3's setup with the edge rows left out

source flow/rpm_engine/setup.tcl
set edge_rows_clear 1
