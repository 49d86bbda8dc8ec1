# Release 1.2 at the top: the routed top of release 1.1 with the ECO'd slice's views

source $::env(ENGINE_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_BASE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
foreach corner {SS FF} { read_spef -corner $corner $::env(ECO_BASE_SPEF) }
read_constraints

# The slices' pins that the ECO rewired
# lrn_wait now leaves each slice through another inverter, so its arcs in the slice's model
# change. The top's register of lrn_wait is the only reader.
set learn_wait_pins [get_pins u_slice*/lrn_wait]
if {[llength $learn_wait_pins] != 4} { error "eco: [llength $learn_wait_pins] slice lrn_wait pins, expected 4" }
set learn_setup [get_property [find_timing_paths -path_delay max -corner SS -through $learn_wait_pins] slack]
set learn_hold [get_property [find_timing_paths -path_delay min -corner FF -through $learn_wait_pins] slack]
report_checks -path_delay max -corner SS -through $learn_wait_pins -digits 1 > $results/reports/learn_wait_paths.rpt
report_checks -path_delay min -corner FF -through $learn_wait_pins -digits 1 >> $results/reports/learn_wait_paths.rpt
puts [format "eco: lrn_wait paths, setup %.1f ps at SS, hold %.1f ps at FF" $learn_setup $learn_hold]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: whole top, setup %.1f ps, hold %.1f ps" $setup $hold]

# Repair
# Only a miss that the new views bring calls for one: the new cells are placed with every other
# cell locked, and only their nets are routed again.
if {$setup < 0 || $hold < 0} {
  remove_fillers
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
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
  puts "eco: repair, wires of $touched nets removed"
  filler_placement $fill_masters
  global_connect
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $results/reports/learn_wait_drc.rpt -verbose 1
} else {
  puts "eco: no repair, the top's layout stays as released"
}

save_stage final
write_verilog $results/final.v
