# Spare cells on the routed top of release 1.9 at the 1.2 GHz grade, as in release 1.8, and delay
# cells in front of the pins that flat timing finds short of hold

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

# Cluster contents
# Release 1.7's cluster without its NAND2 and NOR2, because the AOI22 gives either in metal alone
# (a NAND2 with one input pair left on its tie net, a NOR2 with both inputs of each pair on one
# net). Dropping the XNOR2 or an inverter instead would leave a mux and an XNOR to share one
# inverter.
set spare_mix {
  dff DFFHQNx1_ASAP7_75t_L a
  xor2 XOR2x1_ASAP7_75t_L a
  xnor2 XNOR2x1_ASAP7_75t_L a
  aoi22 AOI22x1_ASAP7_75t_L a
  oai22 OAI22x1_ASAP7_75t_L b
  ao22 AO22x1_ASAP7_75t_L b
  inv_0 INVx2_ASAP7_75t_L b
  inv_1 INVx2_ASAP7_75t_L b
}

# Clusters
# Forty clusters of eight, the same 320 spares as release 1.7, over the spine between the two slice
# rows. The targets follow the top's logic cells there, and no logic cell may lie farther than
# spare_worst_um from its nearest target, which leaves 2 um for the spread of a placed cluster
# under the 25 um of the spare-distance check. With 32 clusters the far cells of the east end and
# between the SRAMs held most centres and the mean stayed above 8 um.
set spare_count 40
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

# Hold at the answer file's write address
# Flat timing of both levels (run e17) misses hold at FF by up to 4.5 ps on these pins, against the
# file's 50 ps library hold, while the top's own timing with the slices as their models passes them
# by 3.7 ps or more, so its repair leaves them. Each gets one delay cell in front. Only the new cells
# may move when they are legalized, and the old net's wires go, so that the router connects it anew.
set hold_macro u_desc_buffer.u_answer.u_macro
set hold_pins {waddr_in[5] waddr_in[4] waddr_in[1]}
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
foreach pin $hold_pins {
  set iterm [$block findITerm "$hold_macro/$pin"]
  if {$iterm eq "NULL"} { error "spares: no pin $hold_macro/$pin" }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list "$hold_macro/$pin"] -buffer_name flat_hold \
    -net_name flat_hold_net]
  puts "spares: delay cell [$buffer getName] in front of $hold_macro/$pin"
}
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }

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
