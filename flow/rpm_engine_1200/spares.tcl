# Spare cells on the routed top of the 1.2 GHz grade

source $::env(ENGINE_SCRIPTS)/setup.tcl
source $::env(ENGINE_SCRIPTS)/../spares.tcl
source $::env(ENGINE_SCRIPTS)/../spares_logic.tcl
set ::clock_tree_built 1
read_db $::env(ECO_BASE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# The router follows the connections that change from here on.
global_route -start_incremental

# Clusters
# Thirty-two clusters of ten spares, as in release 1.3, over the spine between the two slice rows.
# Their centres follow the top's logic cells there, since the east end of the spine holds little
# logic and centres spread by row area left clusters with nothing to serve.
set spare_count 32
set die [$block getDieArea]
set south [$die yMin]
set north [$die yMax]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rpm_slice"} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $middle} { set south [expr {max($south, [$box yMax])}] }
  if {[$box yMin] >= $middle} { set north [expr {min($north, [$box yMin])}] }
}
set spine [list [$die xMin] $south [$die xMax] $north]
puts [format "spares: spine from y %.3f to %.3f um" [ord::dbu_to_microns $south] [ord::dbu_to_microns $north]]
set targets [spare_targets_by_cells $block $spare_count [list $spine]]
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
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $results/reports/spares_drc.rpt -verbose 1
check_placement

save_stage final
write_verilog $results/final.v
puts "spares: [expr {[llength [$block getInsts]] - $cells_before}] instances more than the routed top"
