# Highlights and labels for the floorplan pictures

# Wires, supply straps and pins are left out, so that the outlines of the macros and blocks and
# the highlighted units read at a glance.
proc show_floorplan_only {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
}

proc macro_centre {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc label_macro {name text {size 12}} {
  lassign [macro_centre $name] x y
  gui::add_label $x $y $text center white $size
}

# A unit's cells carry no name of their own after synthesis, but its registers do. They are
# highlighted in the group's colour, and the label goes where they are densest: the centre of
# the fullest square of the given size and its neighbours.
proc label_unit {text group prefixes square {offset {0 0}} {size 12}} {
  set points {}
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach prefix $prefixes {
      if {![string match $prefix* $name]} continue
      gui::highlight_inst $name $group
      lassign [$inst getLocation] x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      lappend points [list $x $y]
      dict incr counts "[expr {int($x / $square)}] [expr {int($y / $square)}]"
      break
    }
  }
  if {![llength $points]} { error "no instance of $prefixes for the label $text" }

  set best {}
  set most 0
  dict for {cell count} $counts {
    if {$count > $most} {
      set most $count
      set best $cell
    }
  }
  lassign $best column row
  set sum_x 0.0
  set sum_y 0.0
  set near 0
  foreach point $points {
    lassign $point x y
    if {abs(int($x / $square) - $column) > 1 || abs(int($y / $square) - $row) > 1} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr near
  }
  lassign $offset dx dy
  gui::add_label [expr {$sum_x / $near + $dx}] [expr {$sum_y / $near + $dy}] $text center white $size
  return [llength $points]
}

# Spare cells get a mark at the middle of each cluster, and a highlight where a group is free.
# Layouts without spares draw as before.
proc mark_spares {group {size 10}} {
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(?:tie_)?(c\d+)_} [$inst getName] -> cluster]} continue
    if {$group ne ""} { gui::highlight_inst [$inst getName] $group }
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  dict for {cluster points} $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    gui::add_label $x $y S center yellow $size
  }
  return [dict size $clusters]
}
