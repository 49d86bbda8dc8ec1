# Slack by class of path for one level (slice, top or flat), at SS for setup and at SS and FF for
# hold, in functional mode, from a sign-off run's netlists and parasitics
#
# PATHS_LEVEL    slice, top or flat
# PATHS_TOP      sign-off run of the top (layout/final.v, parasitics/CORNER.spef); top and flat
# PATHS_SLICE    sign-off run of the slice; slice and flat
# PATHS_SLICE_LIBS_SS/FF  the slice's timing views, for the top alone
# PATHS_LIBS_SS/FF        cell and macro libraries
# PATHS_SDC      the functional constraints of the level (the top's for flat)
# PATHS_NEAR     slack in ps under which a path counts as near-critical
# PATHS_OUT      folder for PATHS_LEVEL.csv and PATHS_LEVEL.rpt

set level $::env(PATHS_LEVEL)
set out $::env(PATHS_OUT)
set near $::env(PATHS_NEAR)
file mkdir $out
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

set netlists {}
set spefs {}
switch $level {
  slice {
    set design rpm_slice
    lappend netlists $::env(PATHS_SLICE)/layout/final.v
    foreach corner {SS FF} { lappend spefs [list $corner {} $::env(PATHS_SLICE)/parasitics/$corner.spef] }
  }
  top {
    set design rpm_engine
    lappend netlists $::env(PATHS_TOP)/layout/final.v
    foreach corner {SS FF} { lappend spefs [list $corner {} $::env(PATHS_TOP)/parasitics/$corner.spef] }
  }
  flat {
    set design rpm_engine
    lappend netlists $::env(PATHS_SLICE)/layout/final.v $::env(PATHS_TOP)/layout/final.v
    foreach corner {SS FF} {
      lappend spefs [list $corner {} $::env(PATHS_TOP)/parasitics/$corner.spef]
      foreach inst $slices { lappend spefs [list $corner $inst $::env(PATHS_SLICE)/parasitics/$corner.spef] }
    }
  }
  default { error "paths: unknown level $level" }
}
foreach path [concat $netlists [lmap entry $spefs {lindex $entry 2}]] {
  if {![file exists $path]} { error "paths: $path is missing" }
}

define_corners SS FF
foreach corner {SS FF} {
  set libs $::env(PATHS_LIBS_$corner)
  if {$level eq "top"} { lappend libs $::env(PATHS_SLICE_LIBS_$corner) }
  foreach lib $libs { read_liberty -corner $corner $lib }
}
foreach path $netlists { read_verilog $path }
link_design $design
foreach entry $spefs {
  lassign $entry corner inst path
  if {$inst eq ""} { read_spef -corner $corner $path } else { read_spef -corner $corner -path $inst $path }
}
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Class of a path from its startpoint and endpoint. A pin's instance decides: an SRAM launch, a pin
# on a slice instance at the top, a port, or else the unit that holds the endpoint.
proc pin_instance {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} { return "" }
  return [get_cells -quiet -of_objects $pin]
}
proc is_port {pin} { expr {[get_ports -quiet [get_full_name $pin]] ne ""} }
proc ref_of {inst} { if {$inst eq ""} { return "" }; get_property $inst ref_name }
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_slice[0-3])/(u_[a-z0-9_]+)} $name -> slice unit]} { return "$slice/$unit" }
  if {[regexp {^(u_[a-z0-9_]+)} $name -> unit]} { return $unit }
  return "other"
}
proc path_class {level start end} {
  set start_inst [pin_instance $start]
  set end_inst [pin_instance $end]
  set start_ref [ref_of $start_inst]
  set end_ref [ref_of $end_inst]
  set start_name [string map {\\ ""} [get_full_name $start]]
  set end_name [string map {\\ ""} [get_full_name $end]]
  if {[string match fake* $start_ref]} { return "SRAM read" }
  if {[string match fake* $end_ref]} { return "SRAM write and address" }
  if {$level eq "top" && ($start_ref eq "rpm_slice" || $end_ref eq "rpm_slice")} {
    return "crossbar and slice ports"
  }
  if {$level eq "flat"} {
    set start_in [regexp {^u_slice[0-3]/} $start_name]
    set end_in [regexp {^u_slice[0-3]/} $end_name]
    if {$start_in != $end_in} { return "crossbar and slice ports" }
  }
  if {[is_port $start] || [is_port $end]} { return "ports" }
  set unit [unit_of $end_name]
  if {[regexp {(^|/)u_(table|pending)$} $unit]} { return "table and pending compare" }
  if {$unit eq "u_regs"} { return "register slave counters" }
  return "other: [regsub {^u_slice[0-3]/} $unit {slice }]"
}

set rows {}
set report [open $out/$level.rpt w]
foreach {check corner} {setup SS hold SS hold FF} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst [sta::worst_slack -$delay -corner $corner]
  puts $report [format "%s %s worst %.1f ps" $check $corner $worst]
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max $near]
  set classes [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set class [path_class $level [get_property $path startpoint] [get_property $path endpoint]]
    if {![dict exists $classes $class]} { dict set classes $class [list 1e9 0.0 0 0 {}] }
    lassign [dict get $classes $class] wns tns failing nearby example
    if {$slack < $wns} {
      set wns $slack
      set example "[string map {\\ ""} [get_full_name [get_property $path startpoint]]] ->\
        [string map {\\ ""} [get_full_name [get_property $path endpoint]]]"
    }
    if {$slack < 0} { set tns [expr {$tns + $slack}]; incr failing }
    incr nearby
    dict set classes $class [list $wns $tns $failing $nearby $example]
  }
  dict for {class figures} $classes {
    lassign $figures wns tns failing nearby example
    lappend rows [list $check $corner $class $wns $tns $failing $nearby $example]
  }
  report_checks -path_delay $delay -corner $corner -group_path_count 3 -digits 1 >> $out/$level.paths
}
close $report

set csv [open $out/$level.csv w]
puts $csv "check,corner,class,wns_ps,tns_ps,failing_endpoints,endpoints_under_${near}_ps,worst_path"
foreach row [lsort -index 3 -real $rows] {
  lassign $row check corner class wns tns failing nearby example
  puts $csv [format "%s,%s,%s,%.1f,%.1f,%d,%d,%s" $check $corner $class $wns $tns $failing $nearby $example]
}
close $csv
puts [exec cat $out/$level.rpt]
puts [exec cat $out/$level.csv]
