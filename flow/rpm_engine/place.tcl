# Repair and legal placement, with the placed timing at SS

source $::env(ENGINE_SCRIPTS)/setup.tcl
load_stage 5_scan

# Inputs into logic
# An input that meets a gate ahead of its port register gets a buffer, so that the port drives one
# cell, as sign-off asks. Inputs into scan flops alone need none. Repair would take the buffers out
# again, so they are kept by dont_touch.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk fab_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set gates 0
  foreach iterm [$net getITerms] {
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr gates }
  }
  if {$gates > 0} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer \
      -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "port buffers: $port_buffers"

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
file mkdir $results/reports
set report $results/reports/6_place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
check_setup -verbose >> $report
report_design_area >> $report
puts [exec head -4 $report]

save_stage 6_place
