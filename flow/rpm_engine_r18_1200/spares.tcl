# Spare cells on the routed top of release 1.8 at the 1.2 GHz grade, as at 1.125 GHz

source flow/rpm_engine_r18/spares.tcl
