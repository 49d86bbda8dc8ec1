# rpm_engine, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Functional mode holds scan_en and test_mode low, so the scan muxes pass functional data
# and the synchronized resets follow their ports.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry 10% each way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

# Forward path
set fwd_in [get_ports {fwd_in_valid fwd_in_data[*] fwd_in_vrf[*] fwd_in_tuple[*] fwd_out_ready}]
set fwd_out [get_ports {fwd_out_valid fwd_out_data[*] fwd_out_vrf[*] fwd_out_strip[*] fwd_out_status[*] fwd_in_ready}]
set_input_delay {*}$core -max 355 $fwd_in
set_input_delay {*}$core -min 0 $fwd_in
set_output_delay {*}$core -max 400 $fwd_out
set_output_delay {*}$core -min 0 $fwd_out

# Reverse path
set rev_in [get_ports {rev_in_valid rev_in_data[*] rev_in_vrf[*] rev_out_ready}]
set rev_out [get_ports {rev_out_valid rev_out_data[*] rev_out_vrf[*] rev_out_push[*] rev_out_nhctx[*] rev_out_hit rev_out_status[*] rev_in_ready}]
set_input_delay {*}$core -max 445 $rev_in
set_input_delay {*}$core -min 0 $rev_in
set_output_delay {*}$core -max 320 $rev_out
set_output_delay {*}$core -min 0 $rev_out

# AHB-Lite slave
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fab -max 1000 $ahb_in
set_input_delay {*}$fab -min 0 $ahb_in
set_output_delay {*}$fab -max 1000 $ahb_out
set_output_delay {*}$fab -min 0 $ahb_out

# Scan ports
# Chains 0 to 6 hold core_clk flops and chain 7 the fab_clk flops, so each port is timed on its own chain's clock.
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 267 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 267 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$fab -max 267 [get_ports {scan_in[7]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab -max 267 [get_ports {scan_out[7]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# core_rst_n and fab_rst_n clear their two-stage reset synchronizers asynchronously and reach
# no other flop. Each is bounded to one period of its own clock so that a reset settles within
# a cycle, and hold has no meaning for an asynchronous input.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Clock-domain crossings
# The AHB-Lite request crosses into core_clk through an rpm_sync, with address, write flag
# and write data held stable while the request is up. Every fab-to-core path is bounded to
# one core period, so the held bus settles before the synchronized request is seen. Hold is
# not checked across the asynchronous pair.
set_max_delay 889 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# The acknowledge and the core-ready level cross into fab_clk through rpm_sync wrappers. The
# read data is loaded into core flops at the core_clk edge that raises the acknowledge and is
# stable from then on, and the fabric side loads HRDATA from it only after the acknowledge has
# passed its two fab_clk flops. The same one-period bound keeps the read data ahead of the
# synchronized acknowledge.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
