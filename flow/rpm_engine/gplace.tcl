# Pins by side and a first global placement, ahead of scan stitching

source $::env(ENGINE_SCRIPTS)/setup.tcl
load_stage 4_scan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rpm_slice"} {
    set slice_box [$inst getBBox]
    break
  }
}
set slice_w [ord::dbu_to_microns [$slice_box dx]]
set slice_h [ord::dbu_to_microns [$slice_box dy]]

# Pin sides
# Descriptor pins keep to the spine's height on the west and east edges, and the north and
# south pins to the channel between the slice columns.
set spine_low [expr {$slice_h + 1.0}]
set spine_high [expr {$die_h - $slice_h - 1.0}]
set channel_low [expr {$slice_w + 0.5}]
set channel_high [expr {$die_w - $slice_w - 0.5}]
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}
set_io_pin_constraint -region left:$spine_low-$spine_high \
  -pin_names [ports {fwd_in_* rev_out_*}]
set_io_pin_constraint -region right:$spine_low-$spine_high \
  -pin_names [ports {rev_in_* fwd_out_*}]
set_io_pin_constraint -region top:$channel_low-$channel_high \
  -pin_names [ports {ahb_* core_clk fab_clk core_rst_n fab_rst_n}]
set_io_pin_constraint -region bottom:$channel_low-$channel_high \
  -pin_names [ports {scan_* test_mode}]

# Placement
# The spine holds little logic for its area, so a low target density spreads it no further
# than the wires need.
global_placement -skip_io -density 0.45
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5}
# A speed grade that shares another grade's floorplan takes that grade's pins as they are.
if {[info exists ::env(PINS_FROM)]} {
  source $::env(ENGINE_SCRIPTS)/../pins_from_def.tcl
  pins_from_def [ord::get_db_block] $::env(PINS_FROM)
}
global_placement -density 0.45 -timing_driven -routability_driven

save_stage 5_gplace
