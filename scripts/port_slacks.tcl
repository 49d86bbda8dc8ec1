# Worst setup and hold slack of every port of the released level at one corner, under one SDC

foreach lib $::env(RELEASED_LIBS) { read_liberty $lib }
read_verilog $::env(RELEASED_NETLIST)
link_design $::env(RELEASED_DESIGN)
read_spef $::env(RELEASED_SPEF)

# Clocks are left as the SDC sets them, so a hand-off file that forgets to propagate them shows.
set ::clock_tree_built 1
read_sdc $::env(SESSION_SDC)

set out [open $::env(SESSION_OUT) w]
puts $out "port\tsetup_ps\thold_ps"
set count 0
foreach port [get_ports *] {
  puts $out [format "%s\t%s\t%s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  incr count
}
puts $out "# end $count ports"
close $out
