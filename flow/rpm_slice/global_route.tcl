# Global route, with timing repair on the routed estimates

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $results/9_cts.odb {SS FF}
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment

# The route stops with an error where overflow is left, so detailed routing never starts on it.
global_route -congestion_report_file $results/reports/10_congestion.rpt -verbose

estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -recover_power $recover_power_pct -setup_margin $recover_setup_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/reports/10_congestion_repair.rpt

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 10_grt
