# Spare cells for a later metal-only change, shared by both levels' spare stages

# Cluster contents
# Each cluster holds one flop and the gates that a changed count, state or compare needs. A mux is
# an AO22 with one of the inverters. Two tie cells per cluster keep each tie net at 14 inputs or
# fewer.
set spare_mix {
  dff DFFHQNx1_ASAP7_75t_L a
  xor2 XOR2x1_ASAP7_75t_L a
  xnor2 XNOR2x1_ASAP7_75t_L a
  aoi22 AOI22x1_ASAP7_75t_L a
  oai22 OAI22x1_ASAP7_75t_L b
  ao22 AO22x1_ASAP7_75t_L b
  nand2 NAND2x1_ASAP7_75t_L b
  nor2 NOR2x1_ASAP7_75t_L b
  inv_0 INVx2_ASAP7_75t_L b
  inv_1 INVx2_ASAP7_75t_L b
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_pin L

# Free sites
# A row's free space is every site that no cell other than fill covers. A spare takes the fill
# under it, and filler_placement closes the gaps afterwards.
proc spare_free_space {block fill_masters} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] \
      [[$row getSite] getWidth] [[$row getSite] getHeight] [lindex [$row getOrigin] 0]]
  }

  set blocked [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} continue
    set box [$inst getBBox]
    dict lappend blocked [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  }

  set free {}
  foreach row $rows {
    lassign $row x0 x1 y0 y1
    set spans {}
    dict for {range boxes} $blocked {
      lassign $range low high
      if {$low >= $y1 || $high <= $y0} continue
      lappend spans {*}$boxes
    }
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a b
      if {$b <= $x || $a >= $x1} continue
      if {$a > $x} { lappend free [list $x [expr {min($a, $x1)}] {*}[lrange $row 2 end]] }
      set x [expr {max($x, $b)}]
    }
    if {$x < $x1} { lappend free [list $x $x1 {*}[lrange $row 2 end]] }
  }
  return $free
}

# Targets
# Cluster centres spread evenly over the rows inside the regions: samples on a 2 um grid, a first
# guess by farthest point, then Lloyd's iterations, so that each centre serves an equal share of
# the row area, narrow channels included.
proc spare_targets {block count regions} {
  set step [ord::microns_to_dbu 2.0]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set row_ys [lsort -integer [dict keys $rows]]

  set samples {}
  foreach region $regions {
    lassign $region rx0 ry0 rx1 ry1
    for {set y [expr {$ry0 + $step / 2}]} {$y < $ry1} {incr y $step} {
      set index [lsearch -sorted -integer -bisect $row_ys $y]
      if {$index < 0} continue
      set spans [dict get $rows [lindex $row_ys $index]]
      for {set x [expr {$rx0 + $step / 2}]} {$x < $rx1} {incr x $step} {
        foreach span $spans {
          lassign $span x0 x1 y1
          if {$x >= $x0 && $x < $x1 && $y < $y1} {
            lappend samples [list $x $y]
            break
          }
        }
      }
    }
  }
  if {[llength $samples] < $count} { error "spares: [llength $samples] row samples for $count clusters" }

  # Farthest-point start
  set centres [list [lindex $samples 0]]
  set nearest [lmap sample $samples { expr {1e30} }]
  while {[llength $centres] < $count} {
    lassign [lindex $centres end] cx cy
    set far -1
    set far_index 0
    set index 0
    set updated {}
    foreach sample $samples distance $nearest {
      lassign $sample x y
      set distance [expr {min($distance, double($x - $cx) ** 2 + double($y - $cy) ** 2)}]
      lappend updated $distance
      if {$distance > $far} {
        set far $distance
        set far_index $index
      }
      incr index
    }
    set nearest $updated
    lappend centres [lindex $samples $far_index]
  }

  # Lloyd's iterations
  for {set round 0} {$round < 40} {incr round} {
    set sums [lmap centre $centres { list 0 0 0 }]
    foreach sample $samples {
      lassign $sample x y
      set best 0
      set best_distance 1e30
      set index 0
      foreach centre $centres {
        set distance [expr {double($x - [lindex $centre 0]) ** 2 + double($y - [lindex $centre 1]) ** 2}]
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
    if {$moved eq $centres} break
    set centres $moved
  }

  # Each centre on the nearest sample, so it lies in a row
  set targets {}
  foreach centre $centres {
    lassign $centre cx cy
    set best {}
    set best_distance 1e30
    foreach sample $samples {
      set distance [expr {double([lindex $sample 0] - $cx) ** 2 + double([lindex $sample 1] - $cy) ** 2}]
      if {$distance < $best_distance} {
        set best $sample
        set best_distance $distance
      }
    }
    lappend targets $best
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $targets]]
}

# Placement
# The free run nearest the target that is wide enough takes the cell, on the row's site grid and in
# the row's orientation. The run is split around it.
proc spare_place {block name master target} {
  upvar 1 free free
  set width [$master getWidth]
  lassign $target tx ty
  set best -1
  set best_cost 0
  set index 0
  foreach run $free {
    lassign $run x0 x1 y0 y1 orient site_width site_height origin
    if {$x1 - $x0 >= $width} {
      set x [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
      set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
      if {$x < $x0} { set x [expr {$x + $site_width}] }
      if {$x + $width <= $x1} {
        set cost [expr {abs($x + $width / 2 - $tx) + abs(($y0 + $y1) / 2 - $ty)}]
        if {$best < 0 || $cost < $best_cost} {
          set best $index
          set best_cost $cost
          set best_x $x
        }
      }
    }
    incr index
  }
  if {$best < 0} { error "spares: no free run for $name ([$master getName])" }

  lassign [lindex $free $best] x0 x1 y0 y1 orient
  set pieces {}
  if {$best_x > $x0} { lappend pieces [lreplace [lindex $free $best] 1 1 $best_x] }
  if {$best_x + $width < $x1} { lappend pieces [lreplace [lindex $free $best] 0 0 [expr {$best_x + $width}]] }
  set free [lreplace $free $best $best {*}$pieces]

  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $best_x $y0
  $inst setPlacementStatus FIRM
  return $inst
}

# Clusters
# One cluster at each target: the tie cells first, then the spares around them, every input tied
# low and every output left open.
proc spare_clusters {block targets fill_masters} {
  global spare_mix spare_tie_master spare_tie_pin
  set db [ord::get_db]
  set free [spare_free_space $block $fill_masters]
  set fill_cells {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
      lappend fill_cells [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax]]
    }
  }

  set created {}
  set removed 0
  set cluster 0
  foreach target $targets {
    set label [format "c%02d" $cluster]
    set ties [dict create]
    foreach group {a b} {
      set master [$db findMaster $spare_tie_master]
      set inst [spare_place $block spare_tie_${label}_$group $master $target]
      set net [odb::dbNet_create $block spare_low_${label}_$group]
      [$inst findITerm $spare_tie_pin] connect $net
      dict set ties $group $net
      lappend created $inst
    }
    foreach {kind master_name group} $spare_mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "spares: no master $master_name" }
      set inst [spare_place $block spare_${label}_$kind $master $target]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { $iterm connect [dict get $ties $group] }
      }
      # A dont_touch flop stops the tree builder, so only the gates carry it.
      if {$kind ne "dff"} { $inst setDoNotTouch 1 }
      lappend created $inst
    }
    incr cluster
  }

  # Fill that the new cells cover
  set spans [dict create]
  foreach inst $created {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach cell $fill_cells {
    lassign $cell inst x0 y0 x1
    if {![dict exists $spans $y0]} continue
    foreach span [dict get $spans $y0] {
      if {$x1 > [lindex $span 0] && $x0 < [lindex $span 1]} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  foreach inst $created {
    if {[string match spare_tie_* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  return [list $created $removed]
}
