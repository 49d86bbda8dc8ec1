# Floorplan: outline, macros, rows and taps, reserved M6 stripes, pins

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
load_design $results/synth.v

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros by master, in instance name order
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
set keys [macros_of $block $key_master]
set binds [macros_of $block $bind_master]
if {[llength $keys] != 4 || [llength $binds] != 4} {
  error "expected 4 $key_master and 4 $bind_master, found [llength $keys] and [llength $binds]"
}
set key_master_obj [[lindex $keys 0] getMaster]
set bind_master_obj [[lindex $binds 0] getMaster]
set key_width [expr {[$key_master_obj getWidth] / double($dbu)}]
set key_height [expr {[$key_master_obj getHeight] / double($dbu)}]
set bind_width [expr {[$bind_master_obj getWidth] / double($dbu)}]
set bind_height [expr {[$bind_master_obj getHeight] / double($dbu)}]

# Columns from west to east
set gap [expr {2 * $macro_halo}]
set x_k0 0.0
set x_k1 [expr {$x_k0 + $key_width + $gap + $key_channel}]
set x_b01 [expr {$x_k1 + $key_width + $macro_back_gap}]
set x_b23 [expr {$x_b01 + $bind_width + $gap + $bind_channel}]
set x_k2 [expr {$x_b23 + $bind_width + $macro_back_gap}]
set x_k3 [expr {$x_k2 + $key_width + $gap + $key_channel}]
set site_width 0.054
set core_width [expr {ceil(($x_k3 + $key_width) / $site_width) * $site_width}]

# Rows from the synthesized cell area
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set final_area [expr {$synth_area * $growth_placement * $growth_layout}]
set free_needed [expr {$final_area / $utilization_target}]
# Beside the front strip, the free area is the channels between the halos over the macros' height.
set channel_area [expr {(2 * $key_channel + $bind_channel) * ($key_height + $macro_halo)}]
set front_strip [expr {($free_needed - $channel_area) / $core_width}]
set core_rows [expr {int(ceil(($front_strip + $macro_halo + $key_height + 0.048) / $row_height))}]
# A speed grade that shares another grade's floorplan fixes the rows to that grade's outline.
if {[info exists outline_rows]} { set core_rows $outline_rows }
set core_height [expr {$core_rows * $row_height}]
puts [format "outline: cells %.0f um2 synthesized, %.0f expected final, %.0f um2 free needed" \
  $synth_area $final_area $free_needed]
puts [format "outline: front strip %.2f um, %d rows, core %.2f x %.2f um" $front_strip $core_rows \
  $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl

# Macros along the north edge, pins facing their channel
# The macros' M4 pins sit on a 48 nm track grid.
set y_key [expr {floor(($core_height - $key_height) / 0.048) * 0.048}]
# The binding pairs stand six M4 tracks apart. Abutted, the router could not keep a wire on the lower
# macro's top pin clear of the upper one.
set bind_gap 0.288
set y_bind_upper [expr {$y_key + $bind_height}]
set y_bind_lower [expr {$y_key - $bind_gap}]
set placements [list \
  [lindex $keys 0] $x_k0 $y_key MY \
  [lindex $keys 1] $x_k1 $y_key R0 \
  [lindex $binds 0] $x_b01 $y_bind_upper MY \
  [lindex $binds 1] $x_b01 $y_bind_lower MY \
  [lindex $binds 2] $x_b23 $y_bind_upper R0 \
  [lindex $binds 3] $x_b23 $y_bind_lower R0 \
  [lindex $keys 2] $x_k2 $y_key MY \
  [lindex $keys 3] $x_k3 $y_key R0]
foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Halos as placement blockages
set die [$block getDieArea]
set margin [expr {round($macro_halo * $dbu)}]
foreach {inst x y orient} $placements {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$die xMin], [$box xMin] - $margin)}] [expr {max([$die yMin], [$box yMin] - $margin)}] \
    [expr {min([$die xMax], [$box xMax] + $margin)}] [expr {min([$die yMax], [$box yMax] + $margin)}]
}

# Rows and taps
# A release whose GDS lies inside its outline drops the rows on the north and south edges, whose
# rails and via stacks would stand half a rail past the die. The core area and the grid stay.
if {[info exists edge_rows_clear] && $edge_rows_clear} {
  set die [$block getDieArea]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} { odb::dbRow_destroy $row }
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Reserved M6 stripes as routing blockages
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set group [expr {$reserved_group_tracks * $reserved_track_pitch}]
set period [expr {3 * $group}]
set middle [expr {$core_height / 2.0}]
set steps [expr {int(ceil($middle / $period)) + 1}]
for {set step -$steps} {$step <= $steps} {incr step} {
  set low [expr {max(0.0, $middle + $step * $period - $group / 2.0)}]
  set high [expr {min($core_height, $middle + $step * $period + $group / 2.0)}]
  if {$high <= $low} continue
  odb::dbObstruction_create $block $layer 0 [expr {round($low * $dbu)}] \
    [expr {round($core_width * $dbu)}] [expr {round($high * $dbu)}]
}

# Pins on the south edge
# The clock sits at the middle of the edge, the lookup and response pins around it, and the learn
# pins on either side.
set middle_x [expr {$core_width / 2.0}]
# The clock pin goes on an M5 track and inside the die, like those that place_pins sets, and midway
# between two M5 strap pairs, where neither the slice's straps nor the top's come near it.
set strap_pair [expr {2 * $m5_strap_width + 0.072}]
set gap_middle [expr {$m5_strap_offset + floor(($middle_x - $m5_strap_offset) / $m5_strap_pitch) * $m5_strap_pitch \
  + ($m5_strap_pitch + $strap_pair) / 2.0}]
set clock_x [expr {0.012 + round(($gap_middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer $pin_layer -location [list $clock_x 0.042] -pin_size {0.024 0.084}
set half [expr {$core_width * $lookup_span}]
set lookup_names [lmap port [get_ports $lookup_pins] { get_name $port }]
set left_names [lmap port [get_ports $left_pins] { get_name $port }]
set right_names [lmap port [get_ports $right_pins] { get_name $port }]
set_io_pin_constraint -pin_names $lookup_names \
  -region bottom:[expr {$middle_x - $half}]-[expr {$middle_x + $half}]
set_io_pin_constraint -pin_names $left_names -region bottom:2-[expr {$middle_x - $half}]
set_io_pin_constraint -pin_names $right_names \
  -region bottom:[expr {$middle_x + $half}]-[expr {$core_width - 2}]
set others {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni [concat $lookup_names $left_names $right_names core_clk]} { lappend others $name }
}
set_io_pin_constraint -pin_names $others -region bottom:*
# The M5 straps come with the grid, after the pins, and reach the south edge. A pin next to one breaks
# the end-of-line rule, so each strap pair is kept clear with a quarter micron either side.
set keep_clear {}
for {set x $m5_strap_offset} {$x < $core_width} {set x [expr {$x + $m5_strap_pitch}]} {
  lappend keep_clear -exclude bottom:[expr {$x - 0.25}]-[expr {$x + $strap_pair + 0.25}]
}
# Pins two M5 tracks apart left the router M4 spacing faults at their vias along the die edge, where
# neighbouring pins are reached from the same row of M4 tracks, so they stand four tracks apart.
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2 -min_distance 4 -min_distance_in_tracks \
  {*}$keep_clear
# A speed grade that shares another grade's floorplan takes that grade's pins as they are.
if {[info exists ::env(PINS_FROM)]} {
  source $::env(FLOW_DIR)/../pins_from_def.tcl
  pins_from_def $block $::env(PINS_FROM)
}

report_design_area
save_stage 2_floorplan
