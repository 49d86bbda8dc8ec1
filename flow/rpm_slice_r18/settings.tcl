# rpm_slice of release 1.8 at 1.125 GHz: release 1.7 with the minimum budgets at its ports

source flow/rpm_slice_r17/settings.tcl
set flow_sdc constraints/rpm_slice_r18_func.sdc

# Placement
# With the minimum budget most inputs reach their port register with no hold buffer between, so
# every data input gets its port buffer.
set buffer_register_inputs 1
