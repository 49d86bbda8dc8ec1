# Floorplan picture of the top: slices, SRAMs and the spine's units

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(SLICE_LEF)
read_def [file normalize $::env(PICTURE_DEF)]
source [file dirname [info script]]/labels.tcl

proc draw {} {
  show_floorplan_only

  # Bus stripes
  # M6 obstructions and blockages are drawn, so the neighbours' bus stripes show across both rows:
  # over the slices as the darker bands, where the slices' abstract is open, and in the channels
  # as the top's routing blockages.
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Blockages/*" visible true

  # Slices and channels
  # Every slice's port edge faces the spine.
  set block [ord::get_db_block]
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set inst [$block findInst $name]
    label_macro $name "$name ([$inst getOrient])" 16
    lassign [macro_centre $name] x y
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "R0" ? [ord::dbu_to_microns [$box yMin]] + 3 : [ord::dbu_to_microns [$box yMax]] - 3}]
    gui::add_label $x $edge "port edge" center white 9
  }
  set north_y [lindex [macro_centre u_slice0] 1]
  lassign [macro_centre u_slice3] east_x south_y
  set channel_x [ord::dbu_to_microns [expr {([[[$block findInst u_slice0] getBBox] xMax] \
    + [[[$block findInst u_slice1] getBBox] xMin]) / 2}]]
  gui::add_label $channel_x [expr {$north_y + 30}] "channel" center white 11
  gui::add_label $channel_x [expr {$south_y - 30}] "channel" center white 11

  # SRAMs along the spine
  label_macro u_chain_map.u_map.u_macro "chain map" 10
  set tops {}
  set centres {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set name [$inst getName]
    label_macro $name [expr {[regexp {g_window\D*(\d)} $name -> index] ? "w$index" : "ans"}] 9
    lappend centres [lindex [macro_centre $name] 0]
    lappend tops [ord::dbu_to_microns [[$inst getBBox] yMax]]
  }
  gui::add_label [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2.0}] \
    [expr {[tcl::mathfunc::max {*}$tops] + 3}] "buffer regfiles" center white 10

  # Units of the spine
  set square 12.0
  label_unit "forward parse" 0 {u_fwd_pipe.} $square {-5 0}
  label_unit "lookup issue" 1 {u_lookup_issue.} $square {-6 0}
  label_unit "header insert" 2 {u_header_insert.} $square {6 -3}
  label_unit "AHB slave" 3 {u_ahb_slave. u_reg_cdc.} $square
  label_unit "learn issue" 4 {u_learn_issue.} $square
  label_unit "buffer flops" 5 {u_desc_buffer.} $square
  label_unit "fwd_in" 6 {u_fwd_in.} $square
  label_unit "rev_out" 6 {u_rev_out.} $square {0 6}
  label_unit "rev_in" 6 {u_rev_in.} $square {10 0}
  label_unit "fwd_out" 6 {u_fwd_out.} $square {8 0}
  label_unit "registers" 7 {u_regs.} $square

  set spine_y [expr {($north_y + $south_y) / 2.0}]
  gui::add_label [expr {$east_x + 60}] $spine_y "spine" center white 14

  # Spare clusters, if any
  mark_spares ""

  save_image -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_OUT)]
}
# Display controls and labels work only in the GUI, which runs here without a window.
gui::show draw false
