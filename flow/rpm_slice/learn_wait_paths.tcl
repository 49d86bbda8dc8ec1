# Slack of the paths that the ECO of release 1.2 touches: into the wait count and out on lrn_wait

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $results/final.odb {SS FF}
foreach corner {SS FF} { read_spef -corner $corner $results/final.spef }
read_constraints
set_propagated_clock [all_clocks]

set counter [get_cells -quiet {u_credit.wait_q*}]
if {[llength $counter] == 0} { error "paths: no wait count registers" }
set groups [dict create \
  "into the wait count" [list -to [get_pins -of_objects $counter -filter "direction == input"]] \
  "out on lrn_wait" [list -to [get_ports lrn_wait]]]
dict for {name where} $groups {
  set setup [get_property [find_timing_paths -path_delay max -corner SS {*}$where] slack]
  set hold [get_property [find_timing_paths -path_delay min -corner FF {*}$where] slack]
  puts [format "paths %s: setup %.1f ps at SS, hold %.1f ps at FF" $name $setup $hold]
}
