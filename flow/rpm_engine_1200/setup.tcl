# rpm_engine at the 1.2 GHz speed grade: release 1.3's setup with the changes below

source flow/rpm_engine/setup.tcl
