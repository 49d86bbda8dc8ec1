# Spare cells on the routed top of release 1.7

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
# Thirty-two clusters of ten spares over the spine between the two slice rows, with centres that
# follow the top's logic cells there as in release 1.4. Those centres left the repair buffers of
# the east ports 50 um from their cluster, so no logic cell may now lie farther than
# spare_worst_um from its nearest target. A placed cluster's mean lies within 0.6 um of its
# target, which leaves 2 um to the 25 um that the spare-distance check allows.
set spare_count 32
set spare_worst_um 23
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
set targets [spare_targets_bounded $block $spare_count [list $spine] $spare_worst_um]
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
