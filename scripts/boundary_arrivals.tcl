# Arrivals at the slice boundary in flat timing, one corner a session
#
# For every pin of the four slice instances: the earliest arrival of its data at the far side of
# the boundary, against the mean clock arrival at that slice's registers, and the hold slack of the
# shortest path through it. Written as BOUNDARY_OUT (CSV) for scripts/boundary_budget.py.

set corner $::env(BOUNDARY_CORNER)
set top_dir $::env(FLAT_TOP)
set slice_dir $::env(FLAT_SLICE)
set out $::env(BOUNDARY_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# Inputs
set netlists [list $slice_dir/layout/final.v $top_dir/layout/final.v]
set top_spef $top_dir/parasitics/$corner.spef
set slice_spef $slice_dir/parasitics/$corner.spef
foreach path [concat $netlists [list $top_spef $slice_spef]] {
  if {![file exists $path]} { error "boundary arrivals: $path is missing" }
}

foreach lib $::env(BOUNDARY_LIBS) { read_liberty $lib }
foreach path $netlists { read_verilog $path }
link_design rpm_engine
read_spef $top_spef
foreach inst $slices { read_spef -path $inst $slice_spef }

set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# Earliest and latest arrival of core_clk's rise at a register clock pin, or the earliest data
# arrival of either edge at a data pin, from report_arrival's "(clock edge) r early:late f early:late"
proc clock_arrival {pin} {
  sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
    error "boundary arrivals: no core_clk arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc data_arrival {pin} {
  sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
  set earliest ""
  foreach {whole early} [regexp -all -inline {[rf] (-?[0-9.]+):-?[0-9.]+} $text] {
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
  }
  if {$earliest eq ""} { error "boundary arrivals: no arrival at [get_full_name $pin]" }
  return $earliest
}

# Mean clock arrival at each slice's registers, as the slice's own constraints take it: rising-edge
# registers only, macros and clock gates left out
set means {}
foreach inst $slices {
  set early_sum 0.0
  set late_sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $inst/* $name]} continue
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    lassign [clock_arrival $pin] early late
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    incr count
  }
  if {$count == 0} { error "boundary arrivals: no registers in $inst" }
  dict set means $inst [list [expr {$early_sum / $count}] [expr {$late_sum / $count}] $count]
  puts [format "%s: %d registers, mean clock arrival %.1f early, %.1f late" $inst $count \
    [expr {$early_sum / $count}] [expr {$late_sum / $count}]]
}

# Shortest path through a pin: hold slack, start and end points and their clock arrivals
proc shortest_through {pin} {
  set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
  if {[llength $ends] == 0} { return [list "" "" "" "" ""] }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  set start_clock ""
  set end_clock ""
  set start_pin [get_pins -quiet [regsub {/[^/]+$} $start {}]/CLK]
  if {[llength $start_pin]} { set start_clock [lindex [clock_arrival $start_pin] 0] }
  set end_pin [get_pins -quiet [regsub {/[^/]+$} $finish {}]/CLK]
  if {[llength $end_pin]} { set end_clock [lindex [clock_arrival $end_pin] 1] }
  return [list $slack $start $finish $start_clock $end_clock]
}

# Pins of each instance
set channel [open $out w]
puts $channel "corner,instance,pin,direction,arrival_ps,mean_early_ps,mean_late_ps,budget_ps,hold_slack_ps,startpoint,start_clock_ps,endpoint,end_clock_ps,far_pins"
set rows 0
foreach inst $slices {
  lassign [dict get $means $inst] mean_early mean_late
  foreach hier [get_pins $inst/*] {
    set port [regsub "^$inst/" [get_full_name $hier] {}]
    if {$port in {core_clk test_mode scan_en}} continue
    set direction [get_property $hier direction]
    # The far side of the boundary: the slice's own loads for an input, the top's loads for an output
    set net [expr {$direction eq "input" ? [get_nets -quiet $inst/$port] : [get_nets -quiet -of_objects $hier]}]
    if {[llength $net] != 1} { error "boundary arrivals: $inst/$port has no single net on its far side" }
    set far {}
    foreach leaf [get_pins -quiet -of_objects $net] {
      if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} continue
      lappend far $leaf
    }
    if {[llength $far] == 0} {
      puts "note: $inst/$port has no load across the boundary"
      continue
    }
    set arrival ""
    foreach leaf $far {
      set value [data_arrival $leaf]
      if {$arrival eq "" || $value < $arrival} { set arrival $value }
    }
    lassign [shortest_through [lindex $far 0]] slack start finish start_clock end_clock

    # Input: the earliest arrival against the slice's late mean. Output: the hold slack beyond the
    # boundary moved to the slice's early mean, as set_output_delay -min takes it.
    if {$direction eq "input"} {
      set budget [expr {$arrival - $mean_late}]
    } elseif {$slack ne ""} {
      set budget [expr {$slack + 8.0 - ($arrival - $mean_early)}]
    } else {
      set budget ""
    }
    puts $channel [join [list $corner $inst $port $direction $arrival [format %.2f $mean_early] [format %.2f $mean_late] \
      [expr {$budget eq "" ? "" : [format %.2f $budget]}] [expr {$slack eq "" ? "" : [format %.2f $slack]}] \
      $start $start_clock $finish $end_clock [llength $far]] ,]
    incr rows
  }
}
close $channel
puts "boundary arrivals: $rows pins at $corner written to $out"
