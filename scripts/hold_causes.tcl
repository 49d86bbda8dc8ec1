# Hold buffers by cause: each chain of hold buffers is traced back to its driver and forward to
# the pins it feeds. Reads the database HOLD_DB and prints one line a cause.

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc hold_buffer {inst} {
  expr {[string match hold* [$inst getName]] || [string match */hold* [$inst getName]]}
}

# Driver of a chain: back through buffers to the first cell or port that is not one
proc chain_source {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} { return port }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return none }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} { return block }
    if {![is_buffer $inst]} { return [$inst getName]/[[$driver getMTerm] getName] }
  }
  return none
}

# Whether an input of the chain's driving cell comes from a port through buffers alone: a port
# into a mux ahead of a register counts as a port path.
proc fed_by_port {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![is_buffer $inst]} break
  }
  if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    for {set depth 0} {$depth < 200} {incr depth} {
      if {[llength [$net getBTerms]] > 0} { return 1 }
      set driver ""
      foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
      if {$driver eq "" || ![is_buffer [$driver getInst]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return 0
}

# Pins at the end of a chain: forward through buffers
proc chain_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  set seen 0
  while {[llength $pending] && $seen < 2000} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr seen
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { lappend sinks [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend pending $load
      } else {
        lappend sinks [list [[$load getMaster] getName] [[$iterm getMTerm] getName] [[$load getMaster] isBlock]]
      }
    }
  }
  return $sinks
}

# Cause of one buffer, by the first that applies: an SRAM or partition input, an input port, an
# SRAM or partition output, a scan link, an output port, a register path
proc cause {inst} {
  set sinks [chain_sinks $inst]
  foreach sink $sinks {
    lassign $sink master pin block
    if {$master ne "port" && $block} {
      if {$master eq "rpm_slice"} { return "partition pins" }
      return "SRAM pins"
    }
  }
  set source [chain_source $inst]
  if {$source eq "port"} { return "input ports" }
  if {$source eq "block"} { return "partition outputs" }
  if {$source ne "none" && [fed_by_port $inst]} { return "input ports" }
  foreach sink $sinks {
    lassign $sink master pin
    if {$pin eq "SI"} { return "scan links" }
  }
  foreach sink $sinks {
    if {[lindex $sink 0] eq "port"} { return "output ports" }
  }
  return "register paths"
}

# A chain starts at a hold buffer whose driver is no hold buffer.
proc chain_start {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [hold_buffer [$iterm getInst]]} { return 0 }
  }
  return 1
}

set counts [dict create]
set chains [dict create]
set total 0
set chain_total 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  set reason [cause $inst]
  dict incr counts $reason
  incr total
  if {[chain_start $inst]} {
    dict incr chains $reason
    incr chain_total
  }
}
foreach name {"scan links" "register paths" "input ports" "output ports" "SRAM pins" "partition pins" "partition outputs"} {
  set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  puts [format "hold cause: %-15s %6d" $name $count]
}
puts [format "hold cause: %-15s %6d" total $total]
foreach name {"scan links" "register paths" "input ports" "output ports" "SRAM pins" "partition pins" "partition outputs"} {
  set count [expr {[dict exists $chains $name] ? [dict get $chains $name] : 0}]
  puts [format "hold chains: %-15s %6d" $name $count]
}
puts [format "hold chains: %-15s %6d" total $chain_total]
