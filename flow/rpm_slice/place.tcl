# Placement: port buffers, electrical repair, setup repair with ideal clocks, legal placement

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
load_design $results/6_stitch.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

# Inputs into logic
# An input that meets a gate ahead of its port register gets a buffer, so that the port drives one
# cell. An input into one register alone gets one too where no hold buffer will stand between
# (buffer_register_inputs), but for the scan inputs, which the restitch after the tree connects
# anew. Repair would take the buffers out again, so they are kept by dont_touch.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq $scan_clock} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set gates 0
  foreach iterm [$net getITerms] {
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr gates }
  }
  set lone [expr {[llength [$net getITerms]] == 1 && ![string match $scan_in_port* [$bterm getName]]}]
  if {$gates > 0 || ($buffer_register_inputs && $lone)} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer \
      -net_name port_net]
    set_dont_touch $buffer
  }
}

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

save_stage 7_place
