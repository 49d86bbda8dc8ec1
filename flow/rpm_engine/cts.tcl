# Clock trees, the trunk to the slices, then setup and hold repair at SS and FF

source $::env(ENGINE_SCRIPTS)/setup.tcl
load_stage 6_place

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]
set row_h 0.27

# Clock wires are estimated on M5, where the tree is routed, in place of the platform's
# average layer.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc microns {dbu} { ord::dbu_to_microns $dbu }
proc centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One clock buffer of the trunk, placed by hand and kept by the repairs. Its output net takes
# the suffix _net, since a netlist can't give a wire and a cell one name.
proc trunk_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_loads {from to {keep {}}} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $keep} continue
    $iterm disconnect
    $iterm connect $to
  }
}

# Slices' own insertion delay
# A view written from the slice's clock tree gives its earliest and latest flop as the core_clk
# pin's min and max_clock_tree_path, by the slew at the pin. The slice's flops stand at the
# midpoint, read at the slew that the trunk gives the pin. A view of its placement gives 0.
proc tree_path {text kind slew} {
  set table [string range $text [string first "timing_type : $kind;" $text] end]
  if {![regexp {cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]+)"} $table -> template values]} {
    error "the slice view gives no $kind on core_clk"
  }
  set head [string first "lu_table_template($template)" $::slice_lib_text]
  regexp {index_1\("([^"]+)"} [string range $::slice_lib_text $head end] -> index
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
proc view_latency {lib slew} {
  if {![info exists ::slice_lib_text] || $::slice_lib_path ne $lib} {
    set channel [open $lib]
    set ::slice_lib_text [read $channel]
    close $channel
    set ::slice_lib_path $lib
  }
  set at [string first {pin("core_clk")} $::slice_lib_text]
  if {$at < 0} { error "$lib has no pin core_clk" }
  set pin [string range $::slice_lib_text $at [string first "pin(" $::slice_lib_text [expr {$at + 4}]]]
  expr {([tree_path $pin min_clock_tree_path $slew] + [tree_path $pin max_clock_tree_path $slew]) / 2.0}
}
proc pin_slew {pin corner} {
  set pin [get_pins $pin]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
foreach corner {SS FF} variable {ENGINE_LIBS ENGINE_LIBS_FF} {
  dict set slice_libs $corner [lsearch -inline -glob $::env($variable) *rpm_slice_*.lib]
}

# Clock pins off the core_clk net
# The tree builder puts SRAMs and hardened blocks on a macro tree of their own, which once
# clocked an SRAM 150 ps before the registers around it. The slices get their own trunk
# below, and the SRAMs are hung on the register tree once it stands.
set core_net [[$block findBTerm core_clk] getNet]
set slice_pins {}
set sram_pins {}
foreach iterm [$core_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "rpm_slice"} {
    lappend slice_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm [concat $slice_pins $sram_pins] { $iterm disconnect }
puts "core_clk: [llength $slice_pins] slice pins and [llength $sram_pins] SRAM pins off the register tree"

# Entry and root
# core_clk enters at the north channel and runs down it to the root at the spine's centre.
lassign [centre [lindex [[$block findBTerm core_clk] getBPins] 0]] port_x port_y
set spine_y [expr {$die_h / 2.0}]
set centre_x [expr {$die_w / 2.0}]
set entry [trunk_buffer BUFx16f_ASAP7_75t_L core_clk_entry $core_net $port_x [expr {$die_h - 3.0}]]
set root [trunk_buffer BUFx16f_ASAP7_75t_L core_clk_root [$block findNet core_clk_entry_net] $centre_x $spine_y]
set root_net [$block findNet core_clk_root_net]
move_loads $core_net $root_net [list $entry]
set trunk {core_clk_entry core_clk_root}
set_dont_touch [get_cells $trunk]

# Register trees
# Both clocks' registers and clock gates, with a bound on skew at the registers.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -max_skew 25 -max_sink_slew 60

# Input banks early
# The forward and reverse inputs land on the banks of u_fwd_in and u_rev_in. Their hold needs about
# 50 ps of padding on every bit against the budget's minimum of 0 at the mean arrival, with the
# derates on the whole latency, while their setup has over 400 ps to spare. So the banks' clock
# gates are fed from one buffer further up the tree, which makes them that much earlier.
set early_levels 1
foreach name {u_fwd_in.u_main_gate.u_icg u_fwd_in.u_skid_gate.u_icg u_rev_in.u_main_gate.u_icg u_rev_in.u_skid_gate.u_icg} {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "no clock gate $name" }
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < $early_levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "$name is only $level buffers below the root"
    }
    set net [[$driver findITerm A] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $net
  puts "$name: clock from [$net getName]"
}

# SRAM clock pins onto the register tree
# Each goes on the ungated leaf net whose driver stands nearest its pin, so it sees the
# latency of the registers around it.
proc gated {inst} {
  while {[$inst getName] ne "core_clk_root"} {
    set driver {}
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set inst $driver
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [gated $inst]} continue
  set flops 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DFF* [[[$iterm getInst] getMaster] getName]]} { incr flops }
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {$flops} { lappend leaves [list $inst $output] }
}
# Each SRAM gets a buffer of its own beside its clock pins, fed from the net that feeds the
# nearest ungated leaf buffer, so that it stands at the leaves' level. Hung on a leaf itself,
# the chain map sat 49 um from the nearest one, and 70 ps late at FF.
set sram_macros {}
foreach iterm $sram_pins { dict lappend sram_macros [$iterm getInst] $iterm }
dict for {macro pins} $sram_macros {
  lassign [centre [lindex $pins 0]] x y
  set best {}
  set nearest 1e9
  foreach leaf $leaves {
    lassign $leaf inst net
    set loc [$inst getLocation]
    set distance [expr {abs([microns [lindex $loc 0]] - $x) + abs([microns [lindex $loc 1]] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $inst
    }
  }
  set name core_clk_sram[llength $trunk]
  set buffer [trunk_buffer BUFx4_ASAP7_75t_L $name [[$best findITerm A] getNet] [expr {$x - 2.0}] $y]
  foreach iterm $pins { $iterm connect [$block findNet ${name}_net] }
  lappend trunk $name
  puts [format "%s on %s beside the leaf %s, %.1f um away" [$macro getName] $name [$best getName] $nearest]
}

# Slice trunk
# The root feeds a buffer at the centre, which feeds one buffer on the spine's axis below each
# slice column, and each of those a buffer beside the north and the south slice's clock pin.
# The slices' pins lie at the middle of their port edges, so the four branches are equal.
set slices_head [trunk_buffer BUFx16f_ASAP7_75t_L core_clk_slices $root_net [expr {$centre_x + 1.0}] $spine_y]
lappend trunk core_clk_slices
set columns {}
foreach iterm $slice_pins {
  lassign [centre $iterm] x y
  dict lappend columns [expr {$x < $centre_x ? "west" : "east"}] [list $iterm $x $y]
}
dict for {side pins} $columns {
  set column_x [lindex $pins 0 1]
  set column [trunk_buffer BUFx16f_ASAP7_75t_L core_clk_$side [$block findNet core_clk_slices_net] $column_x $spine_y]
  lappend trunk core_clk_$side
  foreach entry $pins {
    lassign $entry iterm x y
    set slice [[$iterm getInst] getName]
    set toward [expr {$y > $spine_y ? -1.0 : 1.0}]
    set branch [trunk_buffer BUFx24_ASAP7_75t_L core_clk_$slice [$block findNet core_clk_${side}_net] $x \
      [expr {$y + $toward * 2.0 - ($toward < 0 ? $row_h : 0.0)}]]
    $iterm connect [$block findNet core_clk_${slice}_net]
    lappend trunk core_clk_$slice
  }
}

# Balance
# The slices' flops come their pins' arrival plus the view's insertion delay after the edge.
# Delay buffers go ahead of the later side until the two means lie within half a buffer.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc arrival {pin corner} {
  set head "(core_clk ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of core_clk at $pin:\n$text"
  }
  expr {($early + $late) / 2.0}
}
proc slice_arrival {corner} {
  set times [lmap slice {u_slice0 u_slice1 u_slice2 u_slice3} { arrival $slice/core_clk $corner }]
  set slews [lmap slice {u_slice0 u_slice1 u_slice2 u_slice3} { pin_slew $slice/core_clk $corner }]
  set slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
  dict set ::slice_latency $corner [view_latency [dict get $::slice_libs $corner] $slew]
  dict set ::slice_slew $corner $slew
  expr {[tcl::mathop::+ {*}$times] / [llength $times] + [dict get $::slice_latency $corner]}
}

set step 20.0
set delays 0
for {set round 0} {$round < 30} {incr round} {
  set gaps {}
  foreach corner {SS FF} {
    set registers [mean_clock_arrival core_clk $corner]
    set slices [slice_arrival $corner]
    lappend gaps [expr {$registers - $slices}]
    puts [format "balance %d %s: registers %.1f ps, slice flops %.1f ps" $round $corner $registers $slices]
  }
  set gap [expr {([lindex $gaps 0] + [lindex $gaps 1]) / 2.0}]
  if {abs($gap) < $step / 2.0} break
  incr delays
  if {$gap > 0} {
    # Slices early: one more buffer ahead of the slice trunk
    set head [$block findInst core_clk_slices]
    set delay [trunk_buffer BUFx4_ASAP7_75t_L core_clk_slice_delay$delays [[$head findITerm A] getNet] \
      [expr {$centre_x + 1.0}] [expr {$spine_y + $row_h}]]
    [$head findITerm A] disconnect
    [$head findITerm A] connect [$block findNet core_clk_slice_delay${delays}_net]
  } else {
    # Registers early: one more buffer ahead of the register tree
    set delay [trunk_buffer BUFx8_ASAP7_75t_L core_clk_register_delay$delays $root_net \
      [expr {$centre_x - 1.0}] [expr {$spine_y + $row_h}]]
    set keep [list $delay]
    foreach iterm [$root_net getITerms] {
      if {[string match core_clk_slice* [[$iterm getInst] getName]]} { lappend keep [$iterm getInst] }
    }
    move_loads $root_net [$block findNet core_clk_register_delay${delays}_net] $keep
  }
  lappend trunk [$delay getName]
  estimate_parasitics -placement
}
set_dont_touch [get_cells $trunk]
if {abs($gap) >= $step / 2.0} { error [format "slice trunk still %.1f ps off the registers" $gap] }

# Scan chains along the leaves
# Placed chains hop between leaves of the tree, and each hop between two leaves needs hold
# buffers for their skew. The top's flops are handed to the chains again in the order of their
# leaves, so that neighbours share a leaf driver. Every chain keeps its count of top flops and
# its slice chains, as scan_chains.txt gives them.
proc leaf_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  error "no clock driver for [$inst getName]"
}
proc leaf_order {flops} {
  set leaves [dict create]
  foreach inst $flops { dict lappend leaves [leaf_driver $inst] $inst }
  set column 10.0
  set keyed {}
  dict for {driver members} $leaves {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [centre [$inst findITerm CLK]] fx fy
      set x [expr {$x + $fx / [llength $members]}]
      set y [expr {$y + $fy / [llength $members]}]
    }
    set band [expr {int($x / $column)}]
    lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] [lsort -command by_x $members]]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lappend order {*}[lindex $entry 2] }
  return $order
}
proc by_x {a b} {
  set ax [lindex [centre [$a findITerm CLK]] 0]
  set bx [lindex [centre [$b findITerm CLK]] 0]
  expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
}
proc drop_dead {net} {
  if {$net eq "NULL" || $net eq "" || [llength [$net getBTerms]] > 0 || $net in $::head_nets} return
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
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match scan_out_buffer* [$inst getName]]} return
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  drop_dead $input
}
# First scan pin behind a port, through any buffers
proc head_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [head_pin [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    } elseif {[[$iterm getMTerm] getName] eq "SI" || [string match scan_in* [[$iterm getMTerm] getName]]} {
      return $iterm
    }
  }
  return ""
}

set chain_plan {}
set chain_file [open $results/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\d+): (\d+) top flops, slice chains \{([^\}]*)\}} $line -> c count segments]} {
    dict set chain_plan $c [list $count $segments]
  }
}
close $chain_file
if {[dict size $chain_plan] != 8} { error "scan_chains.txt gives [dict size $chain_plan] chains, not 8" }
proc chain_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}
set core_order [leaf_order [chain_flops core_clk]]
set fab_order [leaf_order [chain_flops fab_clk]]

# Chains 0 to 6 take the core flops in the order of their first slice's x, chain 7 the fab flops.
set by_slice {}
dict for {c entry} $chain_plan {
  if {$c == 7} continue
  set first [lindex [split [lindex [lindex $entry 1] 0] /] 0]
  lappend by_slice [list [lindex [centre [[$block findInst $first] findITerm core_clk]] 0] $c]
}
set taken 0
set assigned {}
foreach entry [lsort -real -index 0 $by_slice] {
  set c [lindex $entry 1]
  set count [lindex [dict get $chain_plan $c] 0]
  dict set assigned $c [lrange $core_order $taken [expr {$taken + $count - 1}]]
  incr taken $count
}
dict set assigned 7 $fab_order
if {$taken != [llength $core_order] || [llength $fab_order] != [lindex [dict get $chain_plan 7] 0]} {
  error "the chains hold $taken of [llength $core_order] core flops and [lindex [dict get $chain_plan 7] 0] of [llength $fab_order] fab flops"
}

# Each chain's head net, behind any buffers on its port, is found before any pin moves.
set head_nets {}
foreach c [lsort -integer [dict keys $assigned]] {
  set head [head_pin [[$block findBTerm "scan_in\[$c\]"] getNet]]
  if {$head eq ""} { error "no scan pin behind scan_in\[$c\]" }
  lappend head_nets [$head getNet]
}
set hops 0
foreach c [lsort -integer [dict keys $assigned]] {
  set flops [dict get $assigned $c]
  set previous [lindex $head_nets $c]
  set segments [lindex [dict get $chain_plan $c] 1]
  if {[llength $segments]} {
    lassign [split [lindex $segments 0] /] slice k
    set tail [[$block findInst $slice] findITerm "scan_in\[$k\]"]
  } else {
    set tail [[$block findInst scan_out_buffer_$c] findITerm A]
  }
  set last ""
  foreach inst [concat $flops [list $tail]] {
    set pin [expr {$inst eq $tail ? $tail : [$inst findITerm SI]}]
    set old [$pin getNet]
    if {$old ne $previous} {
      $pin disconnect
      $pin connect $previous
      drop_dead $old
    }
    if {$inst eq $tail} break
    if {$last ne "" && [leaf_driver $inst] ne [leaf_driver $last]} { incr hops }
    set last $inst
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL" || $previous eq ""} {
      set previous [odb::dbNet_create $block [$inst getName]__scan_qn]
      [$inst findITerm QN] connect $previous
    }
  }
}
puts "scan restitch: [llength $core_order] core and [llength $fab_order] fab flops, $hops hops between leaves"

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
# The inputs land on skid registers with no logic between and need about 50 ps each (the 5%
# derates on the whole latency against a reference at the mean), and the SRAM inputs their 50 ps
# of hold, which takes more than the default share of new buffers. The margin (cts_hold_margin) is 4 ps over
# the 8 ps of uncertainty. At 10 ps every scan link needed a buffer, and the routed ECO mends
# what extraction takes back.
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement

save_stage 8_cts

# Reports
estimate_parasitics -placement
file mkdir $results/reports
set report [open $results/reports/8_cts_clock.rpt w]
foreach corner {SS FF} {
  puts $report [format "%s: registers at %.1f ps, slice flops at %.1f ps (pins %s, view %.1f at %.1f ps slew)" $corner \
    [mean_clock_arrival core_clk $corner] [slice_arrival $corner] \
    [join [lmap slice {u_slice0 u_slice1 u_slice2 u_slice3} { format %.1f [arrival $slice/core_clk $corner] }] " "] \
    [dict get $slice_latency $corner] [dict get $slice_slew $corner]]
}
puts $report "delay buffers in the trunk: $delays"
close $report
report_clock_skew -digits 1 >> $results/reports/8_cts_clock.rpt

# scan_en reaches every scan flop and clock gate through the buffer tree that repair built.
set scan_buffers 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr scan_buffers
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set report [open $results/reports/8_cts_clock.rpt a]
puts $report "scan_en tree: $scan_buffers buffers, at most $widest pins on a net"
close $report

set report $results/reports/8_cts_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scene SS -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -scene FF -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_design_area >> $report
puts [exec cat $results/reports/8_cts_clock.rpt]
puts [exec head -6 $report]
