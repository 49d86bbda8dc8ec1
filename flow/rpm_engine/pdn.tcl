# Power grid from the standard-cell rails up to the M9 straps under the bumps

source $::env(ENGINE_SCRIPTS)/setup.tcl
load_stage 2_floorplan

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 to M6 follow the slice's own grid, so the spine's cells see the same rails. M7 runs
# upright at 5.4 um a net and crosses every M6 strap of the slices. M8 and M9 carry power
# alone. With both 1.6 um wide at 8 um a net, the drop from the bumps out to the spine's centre
# was most of the top's share (run e4), so M9 is 3.0 um wide at 8 um, which keeps every 16 um pad
# on two or three straps of its net, and M8 takes its widest allowed wire, 2.0 um, at 6 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 3.0 -spacing 1.0 -pitch 8.0 -offset 1.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules, so
# those cuts get their own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# Each slice has M6 straps over its whole area as supply pins, and the top's M7 lands on
# every one of them.
define_pdn_grid -name slice -macro -cells rpm_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# The core's M5 pitch leaves one strap a net over a regfile, and its 18 M4 supply stripes then
# fed 7.5 mW through one via each. The macro grid puts a strap pair every 2.16 um over each
# SRAM and lands them on the core's M6 straps. The straps are 0.312 um wide, since the regfiles'
# supply nodes stood about 4 mV below the cells beside them with 0.12 um. The first pair stands
# clear of the signal pins on the left edge. A halo of 1 um took away the core straps just outside it, which feed the ends
# of the rails beside the macros, so it is 0.3 um.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_64x64} -voltage_domains CORE \
  -halo {0.3 0.3 0.3 0.3}
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Rail ends
# A rail that ends beside a macro without a via stack is fed from one side only. Cells at
# such an end once dropped 19 mV on VSS, so the stage fails when a rail runs more than 3/4
# of a strap pitch past its last stack at a macro, or a whole pitch at the die's edge, where
# the slices' width sets the rows' end.
set block [ord::get_db_block]
set die [$block getDieArea]
set longest_end [ord::microns_to_dbu [expr {0.75 * $m5_pitch}]]
set m5_pitch_dbu [ord::microns_to_dbu $m5_pitch]
set worst_end 0
foreach name {VDD VSS} {
  set spans {}
  set stacks {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[string match VIA23* [$via getName]]} {
          dict lappend stacks $y [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2"} {
        dict lappend spans $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Rows cut by a macro's halo share a rail with whole rows, so overlapping pieces are merged.
  set rails {}
  dict for {y pieces} $spans {
    set pieces [lsort -integer -index 0 $pieces]
    lassign [lindex $pieces 0] x1 x2
    foreach piece [lrange $pieces 1 end] {
      lassign $piece a b
      if {$a <= $x2} {
        set x2 [expr {max($x2, $b)}]
      } else {
        lappend rails [list $y $x1 $x2]
        lassign $piece x1 x2
      }
    }
    lappend rails [list $y $x1 $x2]
  }
  foreach rail $rails {
    lassign $rail y x1 x2
    set xs {}
    if {[dict exists $stacks $y]} {
      foreach x [dict get $stacks $y] {
        if {$x >= $x1 && $x <= $x2} { lappend xs $x }
      }
    }
    set xs [lsort -integer $xs]
    if {![llength $xs]} {
      error [format "%s rail at y %.3f from x %.3f to %.3f has no via stack" $name \
        [ord::dbu_to_microns $y] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2]]
    }
    foreach end [list [expr {[lindex $xs 0] - $x1}] [expr {$x2 - [lindex $xs end]}]] edge [list $x1 $x2] {
      if {$edge == [$die xMin] || $edge == [$die xMax]} {
        set bound $m5_pitch_dbu
      } else {
        set bound $longest_end
        if {$end > $worst_end} { set worst_end $end }
      }
      if {$end > $bound} {
        error [format "%s rail at y %.3f ends at x %.3f, %.2f um past its last via stack" $name \
          [ord::dbu_to_microns $y] [ord::dbu_to_microns $edge] [ord::dbu_to_microns $end]]
      }
    }
  }
}
puts [format "rail ends beside macros: at most %.2f um from a via stack" [ord::dbu_to_microns $worst_end]]
save_stage 3_pdn
