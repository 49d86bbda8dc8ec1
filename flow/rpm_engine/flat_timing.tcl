# Flat timing of the top with the four slices as their routed netlists, at SS and FF, in one mode

set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set top_dir $::env(FLAT_TOP)
set slice_dir $::env(FLAT_SLICE)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $out

# Inputs
# Every netlist and SPEF must be there, or the run stops before it reads any.
set netlists [list $slice_dir/layout/final.v $top_dir/layout/final.v]
set spefs {}
foreach corner {SS FF} {
  dict set spefs $corner top $top_dir/parasitics/$corner.spef
  dict set spefs $corner slice $slice_dir/parasitics/$corner.spef
}
foreach path [concat $netlists [dict values [dict get $spefs SS]] [dict values [dict get $spefs FF]]] {
  if {![file exists $path]} { error "flat timing: $path is missing" }
}

define_corners SS FF
foreach lib $::env(FLAT_LIBS_SS) { read_liberty -corner SS $lib }
foreach lib $::env(FLAT_LIBS_FF) { read_liberty -corner FF $lib }
foreach path $netlists { read_verilog $path }
link_design rpm_engine

foreach corner {SS FF} {
  read_spef -corner $corner [dict get $spefs $corner top]
  foreach inst $slices {
    read_spef -corner $corner -path $inst [dict get $spefs $corner slice]
  }
}

set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(ENGINE_SDC) : $::env(ENGINE_SHIFT_SDC)}]
set_propagated_clock [all_clocks]

# Reports
set report $out/${mode}.rpt
file delete $report
foreach corner {SS FF} {
  set text [format "worst slack max %.1f\ntns max %.1f\nworst slack min %.1f" \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
  set channel [open $report a]
  puts $channel "corner $corner\n$text"
  close $channel
  report_checks -path_delay max -scene $corner -group_path_count 3 -digits 1 >> $report
  report_checks -path_delay min -scene $corner -group_path_count 3 -digits 1 >> $report
}

# Summary, read back from the report so that a report without its figures fails
set text [exec cat $report]
set summary [open $out/${mode}_summary.txt w]
foreach corner {SS FF} {
  set at [string first "corner $corner\n" $text]
  if {$at < 0 || ![regexp {worst slack max (\S+)\s+tns max (\S+)\s+worst slack min (\S+)} \
      [string range $text $at end] -> wns tns hold] || \
      ![string is double -strict $wns] || ![string is double -strict $tns] || ![string is double -strict $hold]} {
    close $summary
    file delete $out/${mode}_summary.txt
    error "flat timing: no slack figures for $corner in $report"
  }
  puts $summary "$mode $corner wns_ps $wns tns_ps $tns hold_ps $hold"
}
close $summary
puts [exec cat $out/${mode}_summary.txt]

# Verdict
set misses {}
foreach line [split [string trim [exec cat $out/${mode}_summary.txt]] "\n"] {
  lassign $line - corner - wns - tns - hold
  if {$wns < 0} { lappend misses "$corner setup $wns ps" }
  if {$hold < 0} { lappend misses "$corner hold $hold ps" }
}
if {[llength $misses]} { error "flat timing: $mode misses: [join $misses {, }]" }
puts "flat timing: $mode met"

