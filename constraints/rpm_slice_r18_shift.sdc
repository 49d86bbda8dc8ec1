# rpm_slice of release 1.8 in scan shift (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift mode: the scan muxes select scan_in and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds the internal reset inactive, so shifting never resets a flop.
set_case_analysis 1 [get_ports test_mode]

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

# Every port, 30% of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set clocked_inputs [get_ports {core_rst_n scan_en test_mode scan_in* lkp_* lrn_valid lrn_invalidate lrn_index* lrn_key* lrn_bind* epoch_tick}]
set_input_delay {*}$outside -max 3000 $clocked_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]

# The data ports keep the minimum budgets of functional mode: the top's registers shift on the same
# tree and wires, so its paths arrive as they do in functional mode.
set scan_ports [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 $scan_ports
set_input_delay {*}$outside -min 30 [get_ports {core_rst_n lkp_* lrn_valid lrn_invalidate lrn_index* lrn_key* lrn_bind* epoch_tick}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -min 15 [get_ports {lrn_credit lrn_wait rsp_* init_done}]
