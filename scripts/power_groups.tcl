# Storm power of one level by instance, with the group and the top-level unit of each

set table_file $::env(POWER_TABLE)
set parts $::env(POWER_PARTS)

foreach variable {POWER_DEF POWER_SPEF POWER_ACTIVITY} {
  if {![file readable $::env($variable)]} { error "power-groups: $variable $::env($variable) is missing" }
}

# Layout, libraries and parasitics
foreach lef $::env(POWER_LEFS) { read_lef $lef }
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_def $::env(POWER_DEF)
set block [ord::get_db_block]
read_spef $::env(POWER_SPEF)

# Ports
set_cmd_units -time ns -capacitance pF -resistance kOhm
set_driving_cell -lib_cell $::env(POWER_PORT_DRIVER) -pin Y [get_ports -filter {direction == input}]
set_load -pin_load [expr {$::env(POWER_PORT_LOAD_FF) / 1000.0}] [get_ports -filter {direction == output}]

# Activity
# The sign-off's activity file fills an array in its own namespace and hands each density (per second)
# to OpenSTA's inner setters. The router lacks those, so they go through set_power_activity, which
# takes the density per ns at these units.
namespace eval ::so {}
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
source $::env(POWER_ACTIVITY)

# Power of every cell
# Clocks are created only after this, so that every pin keeps the activity of the file.
set scene [sta::cmd_scene]
set power [dict create]
set pins 0
set annotated 0
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  dict set power $name [sta::instance_power $inst $scene]
  set linked [expr {[get_property $inst liberty_cell] ne "NULL"}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] in {power ground} || [$pin net] eq "NULL"} continue
    if {!$linked} {
      lappend unlinked "$name ([get_property $inst ref_name])"
      break
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
  }
}
if {[llength $unlinked]} {
  error "power-groups: [llength $unlinked] connected instances have no Liberty cell, such as [lindex $unlinked 0]"
}
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power-groups: activity from the file on %d of %d pins (%.2f%%)" $annotated $pins $annotated_pct]
if {$annotated_pct < $::env(POWER_MIN_ANNOTATED_PCT)} {
  error [format "power-groups: the activity file annotates %.2f%% of the pins, under %s%%" \
    $annotated_pct $::env(POWER_MIN_ANNOTATED_PCT)]
}

# Clock network and registers
# The period is of no account here: the clocks only mark the cells of the clock network.
foreach port $::env(POWER_CLOCKS) { create_clock -name $port -period 1 [get_ports $port] }
set_propagated_clock [all_clocks]
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [string map {\\ {}} [get_full_name [$pin instance]]] 1
  }
}
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [string map {\\ {}} [get_full_name $inst]] 1 }

# Groups and seeds
# A unit is the first level of the instance name. Cells that synthesis or the layout named without
# one get theirs from the cells they connect to further down.
set group [dict create]
set unit [dict create]
set how [dict create]
set master_of [dict create]
set physical [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set signals 0
  foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
  if {!$signals} {
    dict set physical $name 1
    continue
  }
  dict set master_of $name [$master getName]
  if {[$master isBlock]} {
    dict set group $name [expr {[$master getName] in $parts ? "part" : "sram"}]
  } elseif {[dict exists $clock_cells $name]} {
    dict set group $name clock
  } elseif {[dict exists $registers $name]} {
    dict set group $name register
  } elseif {[string match hold* $name] || [string match */hold* $name]} {
    dict set group $name hold
  } else {
    dict set group $name logic
  }
  if {[$master isBlock] && [$master getName] in $parts} {
    dict set unit $name $name
    dict set how $name name
  } elseif {[regexp {^([^./]+)[./]} $name -> prefix]} {
    dict set unit $name $prefix
    dict set how $name name
  } elseif {[string match spare_* $name]} {
    dict set unit $name spares
    dict set how $name name
  } elseif {[dict get $group $name] eq "register"} {
    dict set unit $name "own logic"
    dict set how $name name
  }
}

# Connections
set loads [dict create]
set drivers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $group $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { dict lappend loads $name [string map {\\ {}} [[$other getInst] getName]] }
      }
      if {[llength [$net getBTerms]]} { dict lappend loads $name "" }
    } elseif {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { dict lappend drivers $name [string map {\\ {}} [[$other getInst] getName]] }
      }
    }
  }
}

# Units that can vote for an unnamed neighbour: the partitions count with their own run, and the
# common clock tree and the spares serve no single unit.
proc voter {name} {
  global unit group
  if {![dict exists $unit $name]} { return "" }
  set found [dict get $unit $name]
  if {$found in {spares {clock tree}} || [dict get $group $name] eq "part"} { return "" }
  return $found
}

# Clock tree
# An unnamed clock cell belongs to a unit only when all that it drives does.
set pending {}
foreach name [dict keys $clock_cells] {
  if {![dict exists $unit $name]} { lappend pending $name }
}
while {[llength $pending]} {
  set left {}
  foreach name $pending {
    set found {}
    set ready 1
    foreach load [expr {[dict exists $loads $name] ? [dict get $loads $name] : {}}] {
      if {$load ne "" && [dict exists $group $load] && ![dict exists $unit $load]} { set ready 0; break }
      lappend found [voter $load]
    }
    if {!$ready} { lappend left $name; continue }
    set found [lsort -unique $found]
    dict set unit $name [expr {[llength $found] == 1 && [lindex $found 0] ne "" ? [lindex $found 0] : "clock tree"}]
    dict set how $name clock
  }
  if {[llength $left] == [llength $pending]} {
    foreach name $left { dict set unit $name "clock tree"; dict set how $name clock }
    break
  }
  set pending $left
}

# Other unnamed cells
# Each takes the unit that most of its loads have, from the nearest named cells in its fan-out.
# Cells whose fan-out reaches none (output ports, partition pins) take the unit of their drivers.
proc spread {pending neighbours label} {
  global unit how
  while 1 {
    set round {}
    foreach name $pending {
      set votes [dict create]
      foreach other [expr {[dict exists $neighbours $name] ? [dict get $neighbours $name] : {}}] {
        set found [voter $other]
        if {$found ne ""} { dict incr votes $found }
      }
      if {[dict size $votes]} {
        set ranked [lsort -stride 2 -index 0 [dict get $votes]]
        set ranked [lsort -stride 2 -index 1 -integer -decreasing $ranked]
        lappend round $name [lindex $ranked 0]
      }
    }
    if {![llength $round]} break
    dict for {name found} $round {
      dict set unit $name $found
      dict set how $name $label
    }
    set left {}
    foreach name $pending {
      if {![dict exists $round $name]} { lappend left $name }
    }
    set pending $left
  }
  return $pending
}
set pending {}
foreach name [dict keys $group] {
  if {![dict exists $unit $name]} { lappend pending $name }
}
while {[llength $pending]} {
  set before [llength $pending]
  set pending [spread $pending $loads fanout]
  set pending [spread $pending $drivers fanin]
  if {[llength $pending] == $before} break
}
foreach name $pending { dict set unit $name unattributed; dict set how $name none }

# Table
set table [open $table_file.part w]
puts $table "# top [$block getName]"
puts $table "# pins $pins annotated $annotated"
puts $table "# physical [dict size $physical]"
puts $table "instance\tmaster\tgroup\tunit\tunit_from\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
# Every timer instance must be a cell of the layout, and the reverse.
dict for {name values} $power {
  if {[dict exists $physical $name]} continue
  puts $table [join [list $name [dict get $master_of $name] [dict get $group $name] [dict get $unit $name] \
    [dict get $how $name] {*}$values] \t]
}
dict for {name values} $group { dict get $power $name }
puts $table "# end"
close $table
file rename -force $table_file.part $table_file
puts "power-groups: [dict size $group] cells written to $table_file"
