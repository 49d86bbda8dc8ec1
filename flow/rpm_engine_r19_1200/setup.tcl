# rpm_engine of release 1.9 at the 1.2 GHz speed grade: release 1.8's setup

source flow/rpm_engine_r18_1200/setup.tcl
