# Floorplan picture of the slice: table macros, channels and the main units

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def [file normalize $::env(PICTURE_DEF)]
source [file dirname [info script]]/labels.tcl

proc draw {} {
  show_floorplan_only

  # Macros: K for key and state, B for binding, numbered by way
  set block [ord::get_db_block]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {g_way\D*(\d)\D.*u_(key_state|bind)} $name -> way kind]} continue
    set label [expr {$kind eq "bind" ? "B$way" : "K$way"}]
    label_macro $name "$label [$inst getOrient]" 16
    set box [$inst getBBox]
    dict set boxes $label [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $corner
    }]
  }

  # Channels between the macro pairs
  set middle_y [expr {([lindex [dict get $boxes K0] 1] + [lindex [dict get $boxes K0] 3]) / 2.0}]
  foreach channel {ch0 ch1 ch2} west {K0 B0 K2} east {K1 B2 K3} {
    set x [expr {([lindex [dict get $boxes $west] 2] + [lindex [dict get $boxes $east] 0]) / 2.0}]
    gui::add_label $x $middle_y $channel center white 12
  }

  # Units, by their registers
  # The pending table's registers fill ch1 and spread along the front strip, so its label takes
  # a larger square.
  label_unit "pending table" 0 {u_pending.} 20.0
  label_unit "table pipeline" 1 {u_table.} 6.0
  label_unit "port registers" 2 {lkp_ lrn_ epoch core_rst_q} 6.0
  label_unit "ager, arbiter, credits" 4 {u_ager. u_arbiter. u_credit.} 6.0

  set die [$block getDieArea]
  gui::add_label [ord::dbu_to_microns [expr {[$die xMax] / 2}]] -2.0 "port edge: every pin" center white 11

  # Spare clusters, if any
  mark_spares 6

  save_image -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_OUT)]
}
# Display controls and labels work only in the GUI, which runs here without a window.
gui::show draw false
