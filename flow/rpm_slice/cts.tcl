# Clock tree, then setup and hold repair with the slow and fast corners loaded

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
load_design $results/7_place.odb {SS FF}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Clock tree
# The macros stay sinks of the register tree. Taken off before the tree and hung on the nearest
# register leaf after it, they were clocked 170 ps after the registers, because no leaf lies near
# their clock pins at the north edge, and hold into them then failed by 96 ps.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew

# Scan chains along the leaves
# The chains from placement hop between leaves of the tree, and every hop between two leaves needs
# hold buffers for the skew between them. The chains are stitched again in the order of the leaves,
# so that neighbours share a leaf driver. The four chains keep their lengths.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc leaf_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  error "no clock driver for [$inst getName]"
}
proc microns_xy {inst} {
  set box [$inst getBBox]
  list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]
}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  dict lappend leaves [leaf_driver $inst] $inst
}

# Leaves in columns of leaf_column um, west to east, up one column and down the next
set keyed {}
dict for {driver flops} $leaves {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [microns_xy $flop] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
  set column [expr {int($x / $scan_leaf_column)}]
  lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $driver]
}
set order {}
foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
  # Within a leaf, nearest neighbour from the flop nearest the chain so far
  set flops [dict get $leaves [lindex $item 2]]
  if {[llength $order]} {
    lassign [microns_xy [lindex $order end]] px py
  } else {
    lassign [microns_xy [lindex $flops 0]] px py
  }
  while {[llength $flops]} {
    set best 0
    set best_distance 1e9
    for {set i 0} {$i < [llength $flops]} {incr i} {
      lassign [microns_xy [lindex $flops $i]] fx fy
      set distance [expr {abs($fx - $px) + abs($fy - $py)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    lappend order $flop
    lassign [microns_xy $flop] px py
    set flops [lreplace $flops $best $best]
  }
}

# A net that nothing reads any more goes, with the buffers that drove it.
proc drop_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver $iterm
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} return
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  drop_dead $input
}

set count [llength $order]
set per_chain [expr {int(ceil($count / double($scan_chains)))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ordered [lrange $order [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  # A chain never ends on a synchronizer's first stage, where shift would meet a crossing.
  set last [lindex $ordered end]
  if {[string match *sync*stage1* [$last getName]] && [llength $ordered] > 1} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 $last]
  }
  set previous [[$block findBTerm ${scan_in_port}\[$chain\]] getNet]
  foreach inst $ordered {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $previous
    drop_dead $old
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL" || $previous eq ""} {
      set previous [odb::dbNet_create $block [$inst getName]__scan_qn]
      $output connect $previous
    }
  }
  # The last flop's output may also feed logic, so the port gets a buffer of its own.
  set port [$block findBTerm ${scan_out_port}\[$chain\]]
  set old [$port getNet]
  $port disconnect
  drop_dead $old
  set drive [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_out_buffer_$chain]
  [$drive findITerm A] connect $previous
  set out_net [odb::dbNet_create $block ${scan_out_port}_$chain]
  [$drive findITerm Y] connect $out_net
  $port connect $out_net
  set box [$port getBBox]
  $drive setLocation [$box xMin] [expr {[$box yMin] + 1000}]
  $drive setPlacementStatus PLACED
  puts "scan chain $chain: [llength $ordered] flops, last [[lindex $ordered end] getName]"
}
set hops 0
for {set i 1} {$i < $count} {incr i} {
  if {[leaf_driver [lindex $order $i]] ne [leaf_driver [lindex $order [expr {$i - 1}]]]} { incr hops }
}
puts "scan restitch: $count flops on [dict size $leaves] leaves, $hops hops between leaves"

# Constraints again, now that port budgets can refer to the tree

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Hold repair with delay cells leaves the SLVT cells that setup repair chose, about 30% of the
# slice against the 25% allowed. Cells with slack to spare go back to LVT.
repair_timing -recover_power $recover_power_pct -setup_margin $recover_setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
report_checks -path_delay max -from [get_pins *u_macro/clk] -corner SS -group_path_count 1
report_checks -path_delay min -to [get_pins *u_macro/*_in*] -corner FF -format end -group_path_count 8
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 9_cts
