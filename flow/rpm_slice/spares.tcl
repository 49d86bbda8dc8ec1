# Spare cells on the routed slice of release 1.2

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/../spares.tcl
set ::clock_tree_built 1
load_design $::env(ECO_BASE) {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# The router follows the connections that change from here on.
global_route -start_incremental

# Clusters
# Twenty clusters of ten spares, 1.4% of the slice's 14,122 logic cells, spread over the whole core:
# the front strip and the channels between the macro columns.
set spare_count 20
set die [$block getDieArea]
set targets [spare_targets $block $spare_count [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]]
lassign [spare_clusters $block $targets $fill_masters] created removed
foreach inst $created {
  set box [$inst getBBox]
  puts [format "spares: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
puts "spares: [llength $created] cells in $spare_count clusters, $removed fill cells taken"

# Fill and supplies
filler_placement -prefix SPAREFILL_ $fill_masters
global_connect
check_placement

# Routing
# Only the tie nets are new; every other net keeps its wires.
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $results/reports/spares_drc.rpt -verbose 1
check_placement

save_stage final
write_verilog $results/final.v
puts "spares: [expr {[llength [$block getInsts]] - $cells_before}] instances more than release 1.2"
