# Spare cluster centres weighted by the level's logic cells

# Logic cells
# Every placed standard cell except these masters and the spares themselves. Clock-tree and repair
# buffers count as logic, because a change can need a spare beside any of them.
set spare_not_logic {FILLER* DECAP* TAPCELL* TIE* fakeram* fakeregfile* rpm_slice}

# Targets
# Called as spare_targets is, but Lloyd's iterations run over the origins of the logic cells inside
# the regions instead of the row area, so that every cluster has logic near it. The first centres
# are fixed: the cells sorted by x are cut into columns, each column sorted by y into groups of
# equal count, and each group's mean is a centre. No random numbers are drawn, which keeps the
# stage repeatable.
proc spare_targets_by_cells {block count regions} {
  global spare_not_logic
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
    set master [[$inst getMaster] getName]
    set logic 1
    foreach pattern $spare_not_logic {
      if {[string match $pattern $master]} {
        set logic 0
        break
      }
    }
    if {!$logic} continue
    lassign [$inst getLocation] x y
    foreach region $regions {
      lassign $region rx0 ry0 rx1 ry1
      if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
        lappend cells [list $x $y]
        break
      }
    }
  }
  set total [llength $cells]
  if {$total < $count} { error "spares: $total logic cells in the regions for $count clusters" }
  set cells [lsort -integer -index 0 [lsort -integer -index 1 $cells]]

  # Columns and groups
  # The column count follows the aspect of the cells' extent, so the first centres lie on a
  # roughly square grid.
  set xs [lmap cell $cells { lindex $cell 0 }]
  set ys [lmap cell $cells { lindex $cell 1 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(1, min($count, round(sqrt(double($count) * $width / $height))))}]
  set centres {}
  for {set column 0} {$column < $columns} {incr column} {
    set first_seed [expr {$column * $count / $columns}]
    set end_seed [expr {($column + 1) * $count / $columns}]
    set strip [lrange $cells [expr {$first_seed * $total / $count}] [expr {$end_seed * $total / $count - 1}]]
    set strip [lsort -integer -index 1 [lsort -integer -index 0 $strip]]
    set seeds [expr {$end_seed - $first_seed}]
    set size [llength $strip]
    for {set seed 0} {$seed < $seeds} {incr seed} {
      set group [lrange $strip [expr {$seed * $size / $seeds}] [expr {($seed + 1) * $size / $seeds - 1}]]
      set sx 0
      set sy 0
      foreach cell $group {
        incr sx [lindex $cell 0]
        incr sy [lindex $cell 1]
      }
      set n [llength $group]
      lappend centres [list [expr {round(double($sx) / $n)}] [expr {round(double($sy) / $n)}]]
    }
  }

  # Lloyd's iterations
  set settled "not settled after 100 rounds"
  for {set round 1} {$round <= 100} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach x $xs y $ys {
      set best 0
      set best_distance 1e30
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set moved {}
    foreach centre $centres sum $sums {
      lassign $sum sx sy n
      lappend moved [expr {$n ? [list [expr {round(double($sx) / $n)}] [expr {round(double($sy) / $n)}]] : $centre}]
    }
    if {$moved eq $centres} {
      set settled "settled after $round rounds"
      break
    }
    set centres $moved
  }
  puts "spares: $total logic cells in the regions, centres $settled"

  # Each centre on the nearest logic cell, so it lies in a row
  set targets {}
  foreach centre $centres {
    lassign $centre cx cy
    set best {}
    set best_distance 1e30
    foreach x $xs y $ys {
      set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
      if {$distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
    lappend targets $best
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $targets]]
}

# Logic cells in the regions
# The cells that spare_targets_by_cells takes, as {x y} origins in the order of the block
proc spare_logic_cells {block regions} {
  global spare_not_logic
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
    set master [[$inst getMaster] getName]
    set logic 1
    foreach pattern $spare_not_logic {
      if {[string match $pattern $master]} {
        set logic 0
        break
      }
    }
    if {!$logic} continue
    lassign [$inst getLocation] x y
    foreach region $regions {
      lassign $region rx0 ry0 rx1 ry1
      if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
        lappend cells [list $x $y]
        break
      }
    }
  }
  return $cells
}

# Targets with a bound on the worst distance
# The centres come from scripts/spare_targets.py, which takes the logic cells' origins: geometric
# medians of the cells for the mean, then the far cells covered under the bound by moving the
# centres that cost least, or where those moves can't cover them, by weighting the far cells.
proc spare_targets_bounded {block count regions worst_um} {
  global results
  set cells_file $results/spare_cells.txt
  set handle [open $cells_file w]
  foreach cell [spare_logic_cells $block $regions] { puts $handle $cell }
  close $handle
  set output [exec python3 scripts/spare_targets.py $cells_file --count $count \
    --bound [ord::microns_to_dbu $worst_um] 2> $results/spare_targets.log]
  set log [open $results/spare_targets.log]
  puts -nonewline [read $log]
  close $log
  set targets {}
  foreach {x y} $output { lappend targets [list $x $y] }
  if {[llength $targets] != $count} { error "spares: [llength $targets] targets for $count clusters" }
  return [lsort -integer -index 0 [lsort -integer -index 1 $targets]]
}
