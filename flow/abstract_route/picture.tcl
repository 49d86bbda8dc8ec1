# Pictures of a routed abstract fixture: the whole fixture with the bus over the three engines, the
# narrow gap with the bus's jogs and the edge ports' wires, and e0's north pins with their wires.
# PICTURE_OUT names the three files.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(PICTURE_LEF)
read_def [file normalize $::env(PICTURE_DEF)]
lassign $::env(PICTURE_OUT) whole_png gap_png north_png

proc draw {} {
  global whole_png gap_png north_png
  set block [ord::get_db_block]
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Instances/*" visible true
  foreach name {e0 e1 e2} {
    set box [[$block findInst $name] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {[$box yMax] + 8000}]]
    gui::add_label $x $y "$name (rpm_engine, R0)" center white 14
  }
  set e1 [[$block findInst e1] getBBox]
  set e2 [[$block findInst e2] getBBox]
  set e0 [[$block findInst e0] getBBox]
  gui::add_label [ord::dbu_to_microns [expr {([$e0 xMax] + [$e1 xMin]) / 2}]] 10 \
    [format "wide gap %.2f um" [ord::dbu_to_microns [expr {[$e1 xMin] - [$e0 xMax]}]]] center white 11
  gui::add_label [ord::dbu_to_microns [expr {([$e1 xMax] + [$e2 xMin]) / 2}]] 10 \
    [format "narrow gap %.2f um" [ord::dbu_to_microns [expr {[$e2 xMin] - [$e1 xMax]}]]] center white 11

  # Whole fixture: M6 alone, the bus over the engines through the openings of their obstruction
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M6" visible true
  save_image -resolution 0.5 [file normalize $whole_png]

  # Narrow gap, the routing layers M2 to M7 without their vias: the bus's jogs and the ports' wires
  # between e1 and e2
  foreach layer {M2 M3 M4 M5 M7} { gui::set_display_controls "Layers/$layer" visible true }
  set x0 [ord::dbu_to_microns [expr {[$e1 xMax] - 15000}]]
  set x1 [ord::dbu_to_microns [expr {[$e2 xMin] + 15000}]]
  save_image -area [list $x0 0 $x1 [ord::dbu_to_microns [[$block getDieArea] yMax]]] -resolution 0.12 \
    [file normalize $gap_png]

  # e0's north edge at the channel, M3 and M5 with their vias: each pin on its track, straight out
  # through the chip's channel
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M3 M5 V3 V4} { gui::set_display_controls "Layers/$layer" visible true }
  gui::clear_labels
  set x0 [ord::dbu_to_microns [expr {[$e0 xMin] + 145500}]]
  set y0 [ord::dbu_to_microns [expr {[$e0 yMax] - 2000}]]
  gui::add_label [expr {$x0 + 5.5}] [expr {$y0 + 1.6}] "e0 north edge" center white 12
  save_image -area [list $x0 $y0 [expr {$x0 + 11.5}] [expr {$y0 + 5.0}]] -resolution 0.004 [file normalize $north_png]
}
# Display controls and labels work only in the GUI, which runs here without a window.
gui::show draw false
