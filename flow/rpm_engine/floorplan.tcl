# Die, slices, SRAMs, rows and taps

source $::env(ENGINE_SCRIPTS)/setup.tcl

read_verilog $results/synth/synth.v
link_design rpm_engine
read_sdc $::env(ENGINE_SDC)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_w [ord::dbu_to_microns [$site getWidth]]
set row_h [ord::dbu_to_microns [$site getHeight]]
proc snap {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }

# Outline
# The slices take their size from their LEF. The channel between the columns is 10 um of
# plain rows, and the spine between the rows is at least 80 um, set by the wires that pass the
# SRAMs at its west end.
set slice_master [$db findMaster rpm_slice]
set slice_w [ord::dbu_to_microns [$slice_master getWidth]]
set slice_h [ord::dbu_to_microns [$slice_master getHeight]]
set channel 10.0
set spine [snap 80.0 $row_h]

# The die takes whole rows of the 16 um bumps on the 50 um grid from 25 um. With an 80 um spine
# the die would be 275.1 um high, its sixth row of bumps would stand on the die's edge, and five
# rows (30 bumps) would carry the engine's 265 mW, where 35 gave 1.61% of the 1.8% share of drop
# in run e5. So the spine grows until the sixth row's pads lie inside the die.
set bump_pitch 50.0
set bump_first 25.0
set bump_half 8.0
set bump_rows [expr {int(ceil((2 * $slice_h + $spine - $bump_first - $bump_half) / $bump_pitch)) + 1}]
set die_h_bumps [expr {$bump_first + ($bump_rows - 1) * $bump_pitch + $bump_half}]
set spine [expr {max($spine, [snap [expr {$die_h_bumps - 2 * $slice_h}] $row_h])}]
set die_w [expr {floor((2 * $slice_w + $channel) / $site_w + 1e-6) * $site_w}]
set die_h [expr {2 * $slice_h + $spine}]
set die_h [expr {floor($die_h / $row_h + 1e-6) * $row_h}]
initialize_floorplan -die_area "0 0 $die_w $die_h" -core_area "0 0 $die_w $die_h" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, slice %.3f x %.3f, channel %.3f, spine %.3f" \
  $die_w $die_h $slice_w $slice_h $channel [expr {$die_h - 2 * $slice_h}]]

# Slices
# The north row stands as drawn with its port edge facing south. The south row is mirrored
# about x, so every port edge faces the spine.
set east_x [expr {$die_w - $slice_w}]
set north_y [expr {$die_h - $slice_h}]
set slice_places {
  0 {west north R0}
  1 {east north R0}
  2 {west south MX}
  3 {east south MX}
}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rpm_slice"} continue
  if {![regexp {slice\D*(\d)} [$inst getName] -> index]} {
    error "cannot tell the slice index of [$inst getName]"
  }
  lassign [dict get $slice_places $index] column row orient
  set x [expr {$column eq "west" ? 0.0 : $east_x}]
  set y [expr {$row eq "south" ? 0.0 : $north_y}]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient
  lappend slices $inst
}
if {[llength $slices] != 4} {
  error "expected four rpm_slice instances, found [llength $slices]"
}

# The macro placer puts a slice on its pins' track grid, which can widen the channel past
# the specification's 10 um.
set west_edge [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] xMax]]
set east_edge [ord::dbu_to_microns [[[$block findInst u_slice1] getBBox] xMin]]
if {$east_edge - $west_edge > 10.0 + 1e-6} {
  error [format "channel %.3f um wide" [expr {$east_edge - $west_edge}]]
}
puts [format "channel %.3f um" [expr {$east_edge - $west_edge}]]

# SRAMs
# One row along the spine's south edge. The chain map sits at the west end beside the
# forward parser, and the four buffer regfiles stand side by side near the middle, each with
# a gap for the hold buffers at its pins, which all face west. The row stands 18 um above the
# south slices, because the wires of their pins below an SRAM leave the port edge sideways
# under it. Gaps of 2 and 6 um overflowed there at global route, and 10 and 14 um did once the
# routed slice's pins reached x = 140 um, below the first buffer regfile.
set sram_y [snap [expr {$slice_h + 18.0}] $row_h]
set chain_maps {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} { lappend chain_maps $inst }
  if {$master eq "fakeregfile_64x64"} { lappend buffers $inst }
}
if {[llength $chain_maps] != 1 || [llength $buffers] != 4} {
  error "expected one chain map and four buffer regfiles"
}

# SRAMs on the straps
# Each SRAM stands so that the rows east of it begin a site west of an M5 strap pair, so
# both rails of every short row there have a via stack at their west end. A rail fed from
# one side only once put 19 mV of VSS drop on two clock gates beside the chain map.
set tap_halo 1.0
set strap_first [expr {$m5_offset - $m5_width / 2.0}]
proc on_strap {x width} {
  upvar tap_halo halo strap_first first m5_pitch pitch site_w site
  set pair [expr {floor(($x + $width + $halo - $first) / $pitch)}]
  set rows_begin [expr {$first + $pair * $pitch - $site}]
  expr {floor(($rows_begin - $halo - $width) / $site + 1e-6) * $site}
}

set chain_map [lindex $chain_maps 0]
set chain_map_w [ord::dbu_to_microns [[$chain_map getMaster] getWidth]]
place_macro -macro_name [$chain_map getName] -location "[on_strap 15.0 $chain_map_w] $sram_y" -orientation R0

# The buffers stand a whole number of strap pitches apart, with at least 10 um between them.
# At 6 um the M4 wires into the last regfile's pins, and the hold buffers on them, overflowed
# the gap beside it. The middle gap is wider and faces the channel between the slice columns,
# whose wires run on into the spine there. With a regfile over the channel's mouth, they
# turned east under it and overflowed the 14 um below the row.
set buffer_w [ord::dbu_to_microns [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_pitch [expr {ceil(($buffer_w + 10.0) / $m5_pitch) * $m5_pitch}]
set middle_pitch [expr {ceil(($buffer_w + $channel + 8.0) / $m5_pitch) * $m5_pitch}]
set x [on_strap [expr {$die_w / 2.0 - $buffer_pitch - ($middle_pitch + $buffer_w) / 2.0}] $buffer_w]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] {
  place_macro -macro_name [$inst getName] -location "$x $sram_y" -orientation R0
  set x [expr {$x + ($index == 1 ? $middle_pitch : $buffer_pitch)}]
  incr index
}

# M6 over the slices
# The slices own M6, and a third of its tracks carry the bus between the neighbouring
# engines, so the top routes none of it there.
set m6 [[$db getTech] findLayer M6]
foreach inst $slices {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Bus stripes across the rows
# Over each slice row the stripes run from the die's west edge to its east edge. Routing
# blockages over the channel and the die's edges keep both the grid and the router off them.
set bus [[$db getTech] findLayer $bus_layer]
set die_box [$block getDieArea]
dict for {row_low row_high} [slice_rows $block] {
  foreach stripe [bus_stripes $row_low $row_high] {
    lassign $stripe low high
    odb::dbObstruction_create $block $bus [$die_box xMin] [ord::microns_to_dbu $low] \
      [$die_box xMax] [ord::microns_to_dbu $high]
  }
}
# A speed grade that shares another grade's floorplan also keeps out of that grade's openings,
# which reach past the stripes to its own nearest shapes.
if {[info exists ::env(BUS_KEEPOUT)]} { source $::env(BUS_KEEPOUT) }

# Rows and taps
# A release whose GDS lies inside its outline drops the rows on the north and south edges, whose
# rails and via stacks would stand half a rail past the die. The core area and the grid stay.
if {[info exists edge_rows_clear] && $edge_rows_clear} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$die_box yMin] || [$box yMax] == [$die_box yMax]} { odb::dbRow_destroy $row }
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

report_design_area
save_stage 2_floorplan
