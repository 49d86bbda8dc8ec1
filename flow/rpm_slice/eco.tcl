# ECO on the routed database where its extracted timing misses, then the final database

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $results/11_route.odb {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Worst slacks of the routed stage, from its own timing report
set summary [open $results/reports/11_route_summary.txt]
set setup 1e9
set hold 1e9
foreach line [split [read $summary] "\n"] {
  if {[regexp {^wns_ps_\w+ (\S+)} $line -> value]} { set setup [expr {min($setup, $value)}] }
  if {[regexp {^hold_ps_\w+ (\S+)} $line -> value]} { set hold [expr {min($hold, $value)}] }
}
close $summary
puts [format "eco: routed, setup %.1f ps, hold %.1f ps" $setup $hold]

# ECO round
# A round runs where setup misses or hold keeps less than its margin, which the block needs for flat
# timing with the top. Only new and resized cells may move, the rest are locked. Every net that
# touches a new or moved cell loses its wires, so that the router connects it afresh.
if {$setup < 0 || $hold < $hold_margin} {
  foreach corner {SS FF} { read_spef -corner $corner $results/11_route.spef }
  set_propagated_clock [all_clocks]
  remove_fillers
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [$inst getMaster]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      continue
    }
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] \
        && [lindex [dict get $before $name] 0] eq [$inst getMaster]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  puts "eco: wires of $touched nets removed"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $results/reports/12_eco_drc.rpt -verbose 1
  filler_placement $fill_masters
  global_connect
  check_placement
}

# A speed grade whose setup repair took SLVT past its share turns SLVT cells with slack to spare
# back into LVT ones. The footprints match, so no wire moves.
if {[info exists vt_target_pct]} {
  source $::env(FLOW_DIR)/../vt_recover.tcl
  foreach corner {SS FF} { read_spef -corner $corner $results/11_route.spef }
  set_propagated_clock [all_clocks]
  vt_recover SS $vt_margin $vt_target_pct
}

save_stage final
write_verilog $results/final.v
