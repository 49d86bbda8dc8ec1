# Bump-to-grid map and the IR sources, from the grid as built

source $::env(ENGINE_SCRIPTS)/setup.tcl
load_stage 3_pdn

set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]

# Bumps
# The die's bump array has VDD and VSS alternating as a checkerboard on a 50 um grid from
# (25, 25) um in the engine's frame, each pad wholly inside the die. Each bump is a 16 um pad on
# M9 and feeds every strap of its net under the pad, not one point.
set pitch 50.0
set first 25.0
set pad 16.0
set half [expr {$pad / 2.0}]

# Offset of the bumps from their ideal place, in um. The chip places each engine on its placement
# grid of 0.144 x 0.192 um, so the bumps can stand up to half a step off in either direction.
set offset_x [expr {[info exists ::env(BUMP_OFFSET_X)] ? $::env(BUMP_OFFSET_X) : 0.0}]
set offset_y [expr {[info exists ::env(BUMP_OFFSET_Y)] ? $::env(BUMP_OFFSET_Y) : 0.0}]
if {$first + min($offset_x, $offset_y) - $half < 0} {
  error [format "bump offset (%g, %g) puts the first pad outside the die" $offset_x $offset_y]
}
# The map gives the bump centres to 0.1 um on the ideal grid and to 1 nm once they are offset.
set digits [expr {$offset_x == 0 && $offset_y == 0 ? 1 : 3}]

# The IR analysis runs at the typical corner's supply, as sign-off does.
set supply 0.7

# M9 straps by net
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

set out [expr {[info exists ::env(BUMP_OUT)] ? $::env(BUMP_OUT) : "$results/bumps"}]
file mkdir $out
set map [open $out/bump_map.csv w]
set loc [dict create VDD [open $out/bumps_VDD.loc w] VSS [open $out/bumps_VSS.loc w]]
set sources [open $out/power_sources.toml w]
puts $map "bump,net,x_um,y_um,strap_layer,strap_x_um,strap_width_um,feed_points"
set feeds {VDD {} VSS {}}
set row 0
for {set y [expr {$first + $offset_y}]} {$y + $half <= $die_h} {set y [expr {$y + $pitch}]} {
  set column 0
  for {set x [expr {$first + $offset_x}]} {$x + $half <= $die_w} {set x [expr {$x + $pitch}]} {
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set landed {}
    foreach strap $straps {
      lassign $strap net x1 y1 x2 y2
      if {$net ne $name || $x2 < $x - $half || $x1 > $x + $half || $y2 < $y - $half || $y1 > $y + $half} continue
      set centre [expr {($x1 + $x2) / 2.0}]
      # Up to three feed points along the strap inside the pad. The straps stop short of the die's
      # edge, so a point beyond a strap's end is left out.
      set points 0
      foreach dy [list [expr {-$half / 2}] 0.0 [expr {$half / 2}]] {
        set feed_y [expr {$y + $dy}]
        if {$feed_y < $y1 + 0.5 || $feed_y > $y2 - 0.5} continue
        dict lappend feeds $name [list M9 $centre $feed_y]
        incr points
      }
      if {$points} { lappend landed [list $centre [expr {$x2 - $x1}] $points] }
    }
    if {![llength $landed]} {
      error [format "bump at (%.*f, %.*f) lands on no M9 strap of %s" $digits $x $digits $y $name]
    }
    foreach strap $landed {
      lassign $strap centre width points
      puts $map [format "B%d_%d,%s,%.*f,%.*f,M9,%.3f,%.3f,%d" $column $row $name $digits $x $digits $y $centre $width $points]
    }
    puts [dict get $loc $name] [format "%.3f, %.3f, %.1f, %s" $x $y $pad [expr {$name eq "VDD" ? $supply : 0.0}]]
    incr column
  }
  incr row
}
dict for {name points} $feeds {
  puts $sources "sources.$name = \["
  foreach point $points {
    lassign $point layer x y
    puts $sources [format "  \[\"%s\", %.3f, %.3f\]," $layer $x $y]
  }
  puts $sources "\]"
}
close $map
dict for {name channel} $loc { close $channel }
close $sources
puts "bumps: [expr {$row * $column}] on a $column x $row array"
