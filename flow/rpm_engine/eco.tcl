# ECO on the routed database where its extracted timing misses, then the final database

source $::env(ENGINE_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
load_stage 10_route
set_wire_rc -clock -layer M5

# Worst slacks of the routed stage, from its own reports in both modes
set setup 1e9
set hold 1e9
foreach mode {func shift} {
  set summary [open $results/reports/10_route_${mode}_summary.txt]
  foreach line [split [read $summary] "\n"] {
    if {[regexp {^wns_ps_\w+ (\S+)} $line -> value]} { set setup [expr {min($setup, $value)}] }
    if {[regexp {^hold_ps_\w+ (\S+)} $line -> value]} { set hold [expr {min($hold, $value)}] }
  }
  close $summary
}
puts [format "eco: routed, setup %.1f ps, hold %.1f ps" $setup $hold]

# ECO round
# A round runs where setup misses or hold keeps under 0.5 ps. Only new and resized cells may
# move, the rest are locked. Every net that touches a new or moved cell loses its wires, so
# that the router connects it afresh.
if {$setup < 0 || $hold < 0.5} {
  foreach corner {SS FF} { read_spef -corner $corner $results/10_route.spef }
  # The budgets' reference pin is chosen again on the extracted clock arrivals.
  read_constraints
  remove_fillers
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin -0.1 -max_buffer_percent 2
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
  filler_placement $fill_masters
  global_connect
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $results/reports/11_eco_drc.rpt -verbose 1
}

save_stage final
write_verilog $results/final.v
