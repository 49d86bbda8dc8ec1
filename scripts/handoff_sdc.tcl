# Reference pins that the sign-off SDC picks on the released level at one corner

foreach lib $::env(RELEASED_LIBS) { read_liberty $lib }
read_verilog $::env(RELEASED_NETLIST)
link_design $::env(RELEASED_DESIGN)
read_spef $::env(RELEASED_SPEF)

# The sign-off SDC picks its reference pins only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SIGNOFF_SDC)

# Each reference as the SDC holds it, with the mean it was chosen against
set out [open $::env(SESSION_OUT) w]
puts $out "variable\tclock\tpin\tpin_ps\tmean_ps"
set count 0
foreach {variable clock} $::env(SESSION_REFERENCES) {
  lassign [set ::$variable] clock_option clock_name pin_option pin
  if {$clock_option ne "-clock" || $clock_name ne $clock || $pin_option ne "-reference_pin" || $pin eq ""} {
    error "handoff-sdc: \$$variable is '[set ::$variable]', not a reference pin of $clock"
  }
  set name [get_full_name $pin]
  if {[llength [get_pins $name]] != 1} {
    error "handoff-sdc: $name does not name exactly one pin"
  }
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  puts $out [format "%s\t%s\t%s\t%.4f\t%.4f" $variable $clock $name $arrival [mean_clock_arrival $clock]]
  incr count
}

# The end line tells a finished table from a cut one.
puts $out "# end $count references"
close $out
