# Design loading as in release 1.3

source flow/rpm_slice/load.tcl
