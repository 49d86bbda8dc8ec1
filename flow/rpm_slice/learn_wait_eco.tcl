# Functional ECO on the routed slice of release 1.1: lrn_wait at 8 lost cycles in place of 16

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_BASE) {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The router follows the connections that change from here on.
global_route -start_incremental

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Wait counter
# The count's registers keep their RTL names. Bit 3 takes over both jobs of bit 4: it stops the
# count and drives lrn_wait.
set counter [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_credit\.wait_q\\\[(\d)\\\]} [$inst getName] -> bit]} { dict set counter $bit $inst }
}
if {[lsort [dict keys $counter]] ne {0 1 2 3 4}} { error "eco: wait count bits [dict keys $counter], expected 0 to 4" }
set bit3 [net_of [dict get $counter 3] QN]
set bit4 [net_of [dict get $counter 4] QN]

# The released lrn_wait is an inverter of bit 4's QN, which drives the port.
set port [$block findBTerm lrn_wait]
set port_net [$port getNet]
set port_driver [$port_net getFirstOutput]
if {$port_driver eq "NULL" || [[$port_driver getInst] findITerm A] eq "NULL"
    || [[[$port_driver getInst] findITerm A] getNet] ne $bit4} {
  error "eco: lrn_wait is not driven by an inverter of wait_q\[4\]"
}

# An inverter of bit 3's QN already exists in the count's adder, so lrn_wait needs no new cell.
set bit3_true NULL
foreach iterm [$bit3 getITerms] {
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
    set bit3_true [net_of $inst Y]
    break
  }
}
if {$bit3_true eq "NULL"} { error "eco: no inverter of wait_q\[3\] to drive lrn_wait; the change needs a new cell" }

# Saturation
# Every other reader of bit 4's QN, scan aside, is the count's enable: it moves to bit 3.
set moved {}
foreach iterm [$bit4 getITerms] {
  if {[$iterm isOutputSignal]} continue
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" || [$iterm getInst] eq [$port_driver getInst]} continue
  lappend moved $iterm
}
if {[llength $moved] == 0} { error "eco: no enable pin reads wait_q\[4\]" }
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $bit3
  puts "eco: rewire [pin_name $iterm] from [$bit4 getName] (wait_q\[4\] QN) to [$bit3 getName] (wait_q\[3\] QN)"
}

# Output
# The port moves to bit 3's inverter. The names are swapped, so the port's net is still lrn_wait
# and the inverter of bit 4 keeps its own reader, the dead bit's next state.
set touched [list $bit3 $bit4 $port_net $bit3_true]
puts "eco: rewire port lrn_wait from [$port_net getName] (wait_q\[4\] inverted) to [$bit3_true getName] (wait_q\[3\] inverted)"
$port disconnect
$port connect $bit3_true
$port_net swapNetNames $bit3_true

# Routing
# The cells stay where they are, so only the touched nets lose their wires and are routed again.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $touched] nets routed again: [lmap net $touched {$net getName}]"
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $results/reports/learn_wait_drc.rpt -verbose 1
global_connect
check_placement

save_stage final
write_verilog $results/final.v
