# rpm_slice of release 1.8 in functional mode at the 1.2 GHz speed grade (ps, fF)

# core_clk
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in functional mode, so the scan muxes and clock gate test pins stay on their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# test_mode is 0 in functional mode, so the port reset register drives the internal reset.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Slice ports
# Every slice port is registered on both sides. The top's side is the same wire at either grade: its
# launch register (about 60 ps), the crossbar trip from the spine and its repeaters (about 250 ps), and
# 90 ps for skew between the two trees, so it keeps its 400 ps on each side of the 833 ps and the
# slice keeps 433 ps for its port wire and register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set slice_inputs [get_ports {core_rst_n lkp_* lrn_valid lrn_invalidate lrn_index* lrn_key* lrn_bind* epoch_tick}]
set slice_outputs [get_ports {lrn_credit lrn_wait rsp_* init_done}]
set_input_delay {*}$outside -max 400 $slice_inputs
# Minimum budgets at the boundary. Most of the top's paths reach a slice input well after the mean
# arrival at the slice's registers, so the slice takes 30 ps of it on its inputs and 15 ps beyond its
# outputs and leaves its ports unpadded. The slice's timing models carry the hold need that is left,
# the top's sign-off holds the shorter paths to it, and flat timing proves both (the specification,
# section Timing budgets).
set_input_delay {*}$outside -min 30 $slice_inputs
set_output_delay {*}$outside -max 400 $slice_outputs
set_output_delay {*}$outside -min 15 $slice_outputs

# Scan ports, 30% of the period
set_input_delay {*}$outside -max 250 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
