# Views and settings read by every layout stage

set platform $::env(PLATFORM_DIR)
set results $::env(ENGINE_RESULTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(SLICE_LEF)
# From the clock tree on, the slow and fast corners are loaded together, for setup and hold.
if {[info exists ::env(ENGINE_CORNERS)]} {
  define_corners SS FF
  foreach lib $::env(ENGINE_LIBS) { read_liberty -corner SS $lib }
  foreach lib $::env(ENGINE_LIBS_FF) { read_liberty -corner FF $lib }
} else {
  foreach lib $::env(ENGINE_LIBS) { read_liberty $lib }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
# The delay cells are taken back from the ban on *xp* cells for hold repair, where one of them
# stands in for two or three buffers.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set fill_masters {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Setup repair target
set setup_margin 0
# Hold margin of the repair after the tree
set cts_hold_margin 4

# M5 straps of the grid, shared with the floorplan
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
# The straps must fall where both slice columns keep their port edge clear of pins, which is
# around each slice strap pair (x = 0.3 um + 2.7k in the slice), or the router reaches those pins
# from M6 over the slice. With the east column at 156.288 um, that leaves offsets of 0.15 to
# 0.26 um modulo 2.7. The channel's rows run from 147.34 to 155.29 um between the slices' tap
# halos, and pairs at 148.7 and 154.1 keep both rail ends within 2 um of a via stack.
set m5_offset 2.900

# Bus stripes of the neighbouring engines
# The same groups of M6 tracks that the slice keeps free: 32 in every 96, one group centred on
# each slice row's mid-line.
set bus_layer M6
set bus_group_tracks 32
set bus_track_pitch 0.064

# Stripes of one row as {low high} pairs in um, clipped to the row
proc bus_stripes {row_low row_high} {
  set group [expr {$::bus_group_tracks * $::bus_track_pitch}]
  set period [expr {3 * $group}]
  set middle [expr {($row_low + $row_high) / 2.0}]
  set steps [expr {int(ceil(($row_high - $row_low) / 2.0 / $period)) + 1}]
  set stripes {}
  for {set step -$steps} {$step <= $steps} {incr step} {
    set low [expr {max($row_low, $middle + $step * $period - $group / 2.0)}]
    set high [expr {min($row_high, $middle + $step * $period + $group / 2.0)}]
    if {$high > $low} { lappend stripes [list $low $high] }
  }
  return $stripes
}

# Each slice row's lower and upper edge in um
proc slice_rows {block} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rpm_slice"} continue
    set box [$inst getBBox]
    dict set rows [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
  }
  return $rows
}

proc load_stage {name} {
  read_db $::results/$name.odb
  read_constraints
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# Once the tree is built the scan controls are left free, so that shift paths get hold repair
# too. Sign-off holds them by mode.
proc read_constraints {} {
  read_sdc $::env(ENGINE_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    # In func both are constant, and in shift every path has 10 ns, so the setup paths that
    # they open at the func period exist in neither mode. Their hold stays checked.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
