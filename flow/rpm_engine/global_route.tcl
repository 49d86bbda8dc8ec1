# Global route of the clock tree's database, with repair on the routed estimates

source $::env(ENGINE_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
load_stage 8_cts
set_wire_rc -clock -layer M5

# Track derating on the lower layers. Over the slices M6 is already blocked. At 0.2 on M4 to
# M7, 24 gcell edges stayed one or two tracks over, all with free tracks: at the M5 strap
# columns under the buffer regfiles, whose via stacks already take M4 tracks, and in the part
# gcells at the regfiles' pin edges. 0.15 leaves those tracks to the router.
set_global_routing_layer_adjustment M2-M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15
file mkdir $results/reports

# The route stops with an error where overflow is left, so detailed routing never starts on it.
global_route -verbose -congestion_report_file $results/reports/9_grt_congestion.rpt

estimate_parasitics -global_routing
set report $results/reports/9_grt_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report

# Repair on the routed estimates
# No repair_design here: on global routes it buffered 6,555 nets over the slices for their edges,
# which no limit asks for, and left 582 gcell edges over capacity. The limits are reported below.
# Hold is left to the ECO on extracted wires. Here, on the routes' estimates, hold repair chased two
# ends at -1 ps that met once routed, and padded 607 others on its way.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/reports/9_grt_congestion_repair.rpt

estimate_parasitics -global_routing
set channel [open $report a]
puts $channel "after repair"
foreach corner {SS FF} {
  puts $channel [format "%s: setup %.1f ps, hold %.1f ps, tns %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -max -corner $corner]]
}
close $channel
report_checks -path_delay max -scene SS -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -scene FF -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report | head -8]

save_stage 9_grt
