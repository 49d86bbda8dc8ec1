# Routing fixture of the engine's abstract: three engines on the bump array, the neighbours' bus on
# the reserved M6 stripes and every signal pin of the four edges, routed from the abstract alone.
#
# Environment: PLATFORM_DIR, ROUTE_ABSTRACT (the engine's LEF), ROUTE_OUT (result folder),
# ROUTE_STAGE (bus or ports, each a session of its own, bus first), ROUTE_BUS_WHOLE (bits on each
# whole stripe), ROUTE_BUS_PARTS (bits on the four part stripes: the south row's lower and upper,
# then the north row's), and optionally ROUTE_PLACEMENT (grid, the default, or bump),
# ROUTE_PLAN_ABSTRACT (the abstract whose openings set the plan, where it is not the routed one),
# ROUTE_THROUGH (stripes whose bits cross e1 and e2 in one net), ROUTE_END_ITER and ROUTE_DRT_CALLS
# (bounds of the detailed router, for failing cases) with ROUTE_BOUNDED (the stages they bound,
# both by default) and ROUTE_BUS_GRT (the bus's global routes by the router instead of the plan's
# guides).
#
# The chip's tracks are the platform's, from the die's origin. On the placement grid every engine
# sees them in the phase of the block's own tracks. At the bump rule's own places e0, e1 and e2 see
# them off that phase: e2's M4 and M6 pins by 16 nm, and the M3 and M5 pins of the north and south
# edges by up to 16 nm.

set platform $::env(PLATFORM_DIR)
set out $::env(ROUTE_OUT)
set abstract $::env(ROUTE_ABSTRACT)
set whole $::env(ROUTE_BUS_WHOLE)
set parts $::env(ROUTE_BUS_PARTS)
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $abstract

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster rpm_engine]
if {$master eq "NULL"} { error "fixture: no rpm_engine in $abstract" }
set block_w [$master getWidth]
set block_h [$master getHeight]

# Placement, in database units: a margin of 19.2 um (300 M6 pitches) round the three engines. The
# bump rule puts e1 400 um east of e0 and e2 350 um east of e1 and 50 um higher. Each engine then
# goes to the nearest point of the placement grid, 0.144 x 0.192 um from the die's origin, where
# every pin layer's tracks of the block fall on the chip's (integration notes, section Placement on
# the bump array); a tie in y goes up, which moves the bumps down in the block's frame and keeps the
# north row's pads inside it. ROUTE_PLACEMENT=bump keeps the bump rule's own places.
set margin 19200
set bump_places [list e0 [list $margin $margin] e1 [list [expr {$margin + 400000}] $margin] \
  e2 [list [expr {$margin + 750000}] [expr {$margin + 50000}]]]
set placement [expr {[info exists ::env(ROUTE_PLACEMENT)] ? $::env(ROUTE_PLACEMENT) : "grid"}]
set grid_x 144
set grid_y 192
set engines {}
foreach {name place} $bump_places {
  lassign $place x y
  if {$placement eq "grid"} {
    set x [expr {int(floor($x / double($grid_x) + 0.5)) * $grid_x}]
    set y [expr {int(floor($y / double($grid_y) + 0.5)) * $grid_y}]
  } elseif {$placement ne "bump"} {
    error "fixture: ROUTE_PLACEMENT is grid or bump, not $placement"
  }
  lappend engines $name [list $x $y]
}
set die_w [expr {[lindex [dict get $engines e2] 0] + $block_w + $margin}]
set die_h [expr {[lindex [dict get $engines e2] 1] + $block_h + $margin}]

# Layers: the chip routes signals on M2 to M7 and keeps M8 and M9 for its supply.
set m6 [$tech findLayer M6]
set m6_pitch [$m6 getPitch]
set m6_width [$m6 getWidth]
set m6_offset 16
set m5_pitch 48
set m5_offset 12
set m7_pitch 64
set m7_offset 16

# Openings of the abstract's M6 obstruction inside the outline, each with the spacing that a wire
# keeps from the shapes on either side: the design-rule width's where the abstract states one, else
# the shape's own height (the technology LEF has USEMINSPACING OBS OFF).
# The plan's openings come from the abstract under test, or from ROUTE_PLAN_ABSTRACT where a
# failing case routes a changed abstract against the released plan.
set shapes {}
if {[info exists ::env(ROUTE_PLAN_ABSTRACT)]} {
  set file [open $::env(ROUTE_PLAN_ABSTRACT)]
  set text [read $file]
  close $file
  set layer {}
  set rule -1
  foreach line [split [string range $text [string first "\n  OBS" $text] end] "\n"] {
    if {[regexp {^\s*LAYER (\S+)(?: DESIGNRULEWIDTH ([\d.]+))? ;} $line -> layer width]} {
      set rule [expr {$width eq "" ? -1 : int(round($width * $dbu))}]
    } elseif {$layer eq "M6" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      set low [expr {int(round($y0 * $dbu))}]
      set high [expr {int(round($y1 * $dbu))}]
      set width [expr {$rule >= 0 ? $rule : min($high - $low, int(round(($x1 - $x0) * $dbu)))}]
      lappend shapes [list $low $high [$m6 getSpacing $width]]
    }
  }
} else {
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M6"} continue
    set width [$box getDesignRuleWidth]
    if {$width < 0} { set width [expr {min([$box getDX], [$box getDY])}] }
    lappend shapes [list [$box yMin] [$box yMax] [$m6 getSpacing $width]]
  }
}
if {[llength $shapes] == 0} { error "fixture: no M6 obstruction in the plan's abstract" }
set shapes [lsort -integer -index 0 $shapes]
set openings {}
set reach 0
set reach_spacing 0
foreach shape $shapes {
  lassign $shape low high spacing
  if {$low > $reach && $reach < $block_h} {
    lappend openings [list $reach [expr {min($low, $block_h)}] $reach_spacing $spacing]
  }
  if {$high >= $reach} { set reach $high; set reach_spacing $spacing }
}
if {$reach < $block_h} { lappend openings [list $reach $block_h $reach_spacing 0] }

# Usable M6 tracks of an opening for an engine at the given height
proc usable_tracks {opening engine_y} {
  lassign $opening low high below above
  set half [expr {$::m6_width / 2}]
  set first [expr {$engine_y + $low + $below + $half}]
  set last [expr {$engine_y + $high - $above - $half}]
  set tracks {}
  set n [expr {int(ceil(($first - $::m6_offset) / double($::m6_pitch)))}]
  for {set y [expr {$::m6_offset + $n * $::m6_pitch}]} {$y <= $last} {incr y $::m6_pitch} { lappend tracks $y }
  return $tracks
}

# Whole stripes are the openings over 1 um tall; each row has a part stripe at either edge.
set stripes {}
set part_counts $parts
set index 0
foreach opening $openings {
  lassign $opening low high
  if {$high - $low > 1000} {
    set count $whole
    set kind whole
  } else {
    if {[llength $part_counts] == 0} { error "fixture: more part stripes than ROUTE_BUS_PARTS gives" }
    set count [lindex $part_counts 0]
    set part_counts [lrange $part_counts 1 end]
    set kind part
  }
  lappend stripes [list $index $kind $low $high $count $opening]
  incr index
}
if {[llength $part_counts] != 0} { error "fixture: fewer part stripes than ROUTE_BUS_PARTS gives" }

set e0_y [lindex [dict get $engines e0] 1]
set e2_y [lindex [dict get $engines e2] 1]
set e2_x [lindex [dict get $engines e2] 0]
set e1_x [lindex [dict get $engines e1] 0]

# DEF of the fixture
set pins {}
set nets {}
proc add_pin {name net direction layer x y rect} {
  lassign $rect x0 y0 x1 y1
  lappend ::pins "- $name + NET $net + DIRECTION $direction + USE SIGNAL\n  + LAYER $layer ( $x0 $y0 ) ( $x1 $y1 ) + FIXED ( $x $y ) N ;"
}
proc def_name {name} { return [string map {[ _ ] _} $name] }

# The bus. Each bit enters at the die's west edge and crosses e0, the wide gap and e1 on its stripe
# to a pin 2 um east of e1. A pin 4 um east of e1 starts its jog of 50 um to a pin 4 um west of e2,
# at the same stripe of e2, and a pin 2 um west of e2 starts its way across e2 to the die's east
# edge. Every other bit's pins stand 0.5 um further from the engine: line ends aligned on
# neighbouring tracks break the M6 end-of-line keep-out. The integration notes give the bus its own repeaters outside the block: the pin pairs in
# the narrow gap stand for them, so that each net has one stripe to take over each engine and the
# jog is a net of its own. The bits of the stripes in ROUTE_THROUGH (by default the middle stripe
# of each row) have no repeater at e2: one net takes them from e1's side through the jog and across
# e2. Where e2's phase gives a stripe fewer usable tracks than it has bits, the jogs of the bits
# beyond them leave the bus for a pin beyond the narrow gap's nearer end.
set through_stripes [expr {[info exists ::env(ROUTE_THROUGH)] ? $::env(ROUTE_THROUGH) : {}}]
if {![info exists ::env(ROUTE_THROUGH)]} {
  foreach row {south north} {
    set row_stripes [lmap stripe $stripes { expr {([lindex $stripe 2] < $block_h / 2) == ($row eq "south") ? [lindex $stripe 0] : [continue]} }]
    lappend through_stripes [lindex $row_stripes [expr {[llength $row_stripes] / 2}]]
  }
}
set e1_east [expr {$e1_x + $block_w}]
# Global routes of the bus, as a chip's bus plan gives them: each bit on its track over the
# engines and its jog in a column of the narrow gap. The router's
# own global route of the bus, with the bits held to the openings, overflowed from about 26 bits
# a stripe on: its gcells (0.57 um) are a quarter of an opening, while its detailed router fits 34
# (run record Abstract routing, section Why the fixture took this form). The detailed router
# routes the bus inside these guides; the ports' stage is globally routed by the router.
set guides {}
proc guide {net rects} {
  set lines [list $net "("]
  foreach rect $rects { lappend lines [join $rect " "] }
  lappend lines ")"
  lappend ::guides [join $lines \n]
}
# A bit's way across e0 and e1, and across e2 from its repeater, is its pins' own M6 track. With the
# whole opening as its guide, the detailed router chose the tracks itself and left one track of a
# full part stripe empty (release 1.3's north row's upper part stripe, over e2 at 9 bits and over
# e1 at 10), moving that bit to the next stripe.
proc lane {y x0 x1} {
  return [list $x0 [expr {$y - $::m6_width / 2}] $x1 [expr {$y + $::m6_width / 2}] M6]
}
proc band {engine_y opening x0 x1} {
  lassign $opening low high
  return [list $x0 [expr {$engine_y + $low}] $x1 [expr {$engine_y + $high}] M6]
}
# A jog's guide: its stripe's band on M4 and M6 from its pin to a column of the narrow gap, the
# column (0.57 um, a gcell) on M3, M5 and M7 between the two heights, and the band at the other
# height from the column on. Jogs take the columns in turn, 1 um clear of the pin columns.
set jog_columns [expr {($e2_x - $e1_east - 10000) / 570}]
set jog_count 0
proc jog_rects {from_band to_band y_from y_to {to_edge 0} {column {}}} {
  if {$column eq {}} {
    set column [expr {$::e1_east + 5000 + ($::jog_count % $::jog_columns) * 570}]
    incr ::jog_count
  }
  set rects {}
  lassign $from_band x0 low x1 high
  foreach layer {M4 M6} { lappend rects [list $x0 $low [expr {$column + 570}] $high $layer] }
  set bottom [expr {min($low, $y_to) - 570}]
  set top [expr {max($high, $y_to) + 570}]
  if {$to_band ne {}} {
    lassign $to_band tx0 tlow tx1 thigh
    set bottom [expr {min($low, $tlow)}]
    set top [expr {max($high, $thigh)}]
    foreach layer {M4 M6} { lappend rects [list $column $tlow $tx1 $thigh $layer] }
  }
  if {$to_edge} {
    set bottom [expr {max(0, $bottom)}]
    set top [expr {min($::die_h, $top)}]
  }
  foreach layer {M3 M5 M7} { lappend rects [list $column $bottom [expr {$column + 570}] $top $layer] }
  return $rects
}
proc stripe_pin_y {engine_y opening kind count k} {
  lassign $opening low high
  if {$kind eq "whole"} {
    set tracks [usable_tracks $opening $engine_y]
    set spare [expr {[llength $tracks] - $count}]
    set first [expr {$spare >= 0 ? $spare / 2 : -((1 - $spare) / 2)}]
    set index [expr {$first + $k}]
    if {$index >= 0 && $index < [llength $tracks]} { return [lindex $tracks $index] }
    if {$index < 0} { return [expr {[lindex $tracks 0] + $index * $::m6_pitch}] }
    return [expr {[lindex $tracks end] + ($index - [llength $tracks] + 1) * $::m6_pitch}]
  }
  set tracks [usable_tracks $opening $engine_y]
  # A part stripe at the lower edge of its row has its inner tracks at the top.
  set centre [expr {($low + $high) / 2.0}]
  set lower [expr {$centre < $::block_h / 2 ? $centre < $::block_h / 4 : $centre < $::block_h * 3 / 4}]
  if {$lower} { set tracks [lreverse $tracks] }
  if {$k < [llength $tracks]} { return [lindex $tracks $k] }
  if {[llength $tracks] == 0} { error "fixture: part stripe at $low has no usable track" }
  set step [expr {$lower ? -$::m6_pitch : $::m6_pitch}]
  return [expr {[lindex $tracks end] + ($k - [llength $tracks] + 1) * $step}]
}
set half [expr {$m6_width / 2}]
set bus_report {}
set exits {north 0 south 0}
foreach stripe $stripes {
  lassign $stripe index kind low high count opening
  set row [expr {$low < $block_h / 2 ? "south" : "north"}]
  set e2_usable [llength [usable_tracks $opening $e2_y]]
  set e0_usable [llength [usable_tracks $opening $e0_y]]
  set through [expr {min($count, $e2_usable)}]
  set whole_through [expr {[lsearch -exact $through_stripes $index] >= 0}]
  lappend bus_report [list $index $kind $row [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] \
    $count $e0_usable $e2_usable $through $whole_through]
  for {set k 0} {$k < $count} {incr k} {
    set name bus_s${index}_n$k
    set y1 [stripe_pin_y $e0_y $opening $kind $count $k]
    add_pin ${name}_w $name INPUT M6 0 $y1 [list 0 -$half 100 $half]
    set stagger [expr {$k % 2 * 500}]
    add_pin ${name}_a $name OUTPUT M6 [expr {$e1_east + 2000 + $stagger}] $y1 [list 0 -$half 100 $half]
    lappend nets "- $name ( PIN ${name}_w ) ( PIN ${name}_a ) ;"
    guide $name [list [lane $y1 0 [expr {$e1_east + 2200 + $stagger}]]]
    add_pin ${name}_a2 ${name}_j INPUT M6 [expr {$e1_east + 4000 + $stagger}] $y1 [list 0 -$half 100 $half]
    if {$k < $through} {
      set y2 [stripe_pin_y $e2_y $opening $kind $through $k]
      add_pin ${name}_e ${name}_[expr {$whole_through ? "j" : "c"}] OUTPUT M6 $die_w $y2 [list -100 -$half 0 $half]
      if {$whole_through} {
        lappend nets "- ${name}_j ( PIN ${name}_a2 ) ( PIN ${name}_e ) ;"
        guide ${name}_j [jog_rects [band $e0_y $opening [expr {$e1_east + 3800 + $stagger}] 0] [band $e2_y $opening 0 $die_w] $y1 $y2]
      } else {
        add_pin ${name}_b ${name}_j OUTPUT M6 [expr {$e2_x - 4000 - $stagger}] $y2 [list -100 -$half 0 $half]
        add_pin ${name}_b2 ${name}_c INPUT M6 [expr {$e2_x - 2000 - $stagger}] $y2 [list -100 -$half 0 $half]
        lappend nets "- ${name}_j ( PIN ${name}_a2 ) ( PIN ${name}_b ) ;"
        lappend nets "- ${name}_c ( PIN ${name}_b2 ) ( PIN ${name}_e ) ;"
        guide ${name}_j [jog_rects [band $e0_y $opening [expr {$e1_east + 3800 + $stagger}] 0] [band $e2_y $opening 0 [expr {$e2_x - 3800 - $stagger}]] $y1 $y2]
        guide ${name}_c [list [lane $y2 [expr {$e2_x - 2200 - $stagger}] $die_w]]
      }
    } else {
      # Leaves in the narrow gap, at the north end for the north row and the south end for the south
      set slot [dict get $exits $row]
      dict incr exits $row
      set gap_middle [expr {($e1_east + $e2_x) / 2}]
      set x [expr {9 + (int(round(($gap_middle - 9) / 36.0)) + 2 * $slot) * 36}]
      if {$row eq "north"} {
        add_pin ${name}_x ${name}_j OUTPUT M3 $x $die_h [list -9 -100 9 0]
      } else {
        add_pin ${name}_x ${name}_j OUTPUT M3 $x 0 [list -9 0 9 100]
      }
      lappend nets "- ${name}_j ( PIN ${name}_a2 ) ( PIN ${name}_x ) ;"
      guide ${name}_j [jog_rects [band $e0_y $opening [expr {$e1_east + 3800 + $stagger}] 0] {} $y1 [expr {$row eq "north" ? $die_h : 0}] 1 [expr {$x - 285}]]
    }
  }
}

set bus_pin_count [llength $pins]
set bus_net_count [llength $nets]

# Edge ports of the two facing edges of each gap, each to a pin on M5 beyond one end of the gap,
# every M5 track of a window centred on the gap: the wide gap's to the north, the narrow gap's to
# the south, through the jog of the bus's south row. The order keeps the wires of one edge from
# crossing each other in the gap.
proc edge_pins {master side} {
  set result {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        switch $side {
          west { set found [expr {[$box xMin] == 0}] }
          east { set found [expr {[$box xMax] == [$master getWidth]}] }
          south { set found [expr {[$box yMin] == 0}] }
          north { set found [expr {[$box yMax] == [$master getHeight]}] }
        }
        if {!$found} continue
        set centre [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        lappend result [list [$mterm getName] $centre [$mterm getIoType] [[$box getTechLayer] getName]]
      }
    }
  }
  return $result
}
set west_pins [edge_pins $master west]
set east_pins [edge_pins $master east]
set gap_report {}
set gaps {wide e0 e1 north narrow e1 e2 south}
foreach {gap left right end} $gaps {
  set left_pins [lsort -integer -index 1 -[expr {$end eq "north" ? "decreasing" : "increasing"}] $east_pins]
  set right_pins [lsort -integer -index 1 -[expr {$end eq "north" ? "increasing" : "decreasing"}] $west_pins]
  set gap_low [expr {[lindex [dict get $engines $left] 0] + $block_w}]
  set gap_high [lindex [dict get $engines $right] 0]
  set total [expr {[llength $left_pins] + [llength $right_pins]}]
  set middle [expr {($gap_low + $gap_high) / 2}]
  # Pins alternate between M5 and M7, each layer's on every track of a window centred on the gap,
  # which keeps both windows inside the narrow gap.
  set first5 [expr {int(round(($middle - $m5_offset) / double($m5_pitch))) - ($total + 1) / 4}]
  set first7 [expr {int(round(($middle - $m7_offset) / double($m7_pitch))) - ($total + 1) / 4}]
  set slot 0
  foreach {engine group} [list $left $left_pins $right $right_pins] {
    foreach pin $group {
      lassign $pin term y io
      if {$slot % 2 == 0} {
        set layer M5
        set x [expr {$m5_offset + ($first5 + $slot / 2) * $m5_pitch}]
        set half 12
      } else {
        set layer M7
        set x [expr {$m7_offset + ($first7 + $slot / 2) * $m7_pitch}]
        set half 16
      }
      set name ${gap}_${engine}_[def_name $term]
      set direction [expr {$io eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
      if {$end eq "north"} {
        add_pin $name $name $direction $layer $x $die_h [list -$half -100 $half 0]
      } else {
        add_pin $name $name $direction $layer $x 0 [list -$half 0 $half 100]
      }
      lappend nets "- $name ( PIN $name ) ( $engine $term ) ;"
      incr slot
    }
  }
  lappend gap_report [list $gap $left $right $end [expr {$gap_low / double($dbu)}] [expr {$gap_high / double($dbu)}] \
    [llength $left_pins] [llength $right_pins]]
}

# The other edges: each pin to a pin at the die's edge on its own layer, on the chip's track
# nearest to it. The north and south pins of every engine go through the chip's channel over the
# block's channel between the slices, where the fixture's blockages are open (x 146.34 to
# 156.29 um in the block's frame). The west pins of e0 and the east pins of e2 go straight to the
# die's west and east edges.
set channel_low 146340
set channel_high 156290
set tracks {M3 {9 36} M4 {12 48} M5 {12 48} M6 {16 64}}
set edge_report {}
foreach {side side_engines} {north {e0 e1 e2} south {e0 e1 e2} west e0 east e2} {
  set side_pins [edge_pins $master $side]
  foreach engine $side_engines {
    lassign [dict get $engines $engine] ex ey
    foreach pin $side_pins {
      lassign $pin term centre io layer
      if {![dict exists $tracks $layer]} { error "fixture: $side pin $term on $layer" }
      lassign [dict get $tracks $layer] offset pitch
      set place [expr {$side in {north south} ? $ex + $centre : $ey + $centre}]
      set place [expr {$offset + int(floor(($place - $offset) / double($pitch) + 0.5)) * $pitch}]
      set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
      set name ${side}_${engine}_[def_name $term]
      set direction [expr {$io eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
      switch $side {
        north { add_pin $name $name $direction $layer $place $die_h [list -$half -100 $half 0] }
        south { add_pin $name $name $direction $layer $place 0 [list -$half 0 $half 100] }
        west { add_pin $name $name $direction $layer 0 $place [list 0 -$half 100 $half] }
        east { add_pin $name $name $direction $layer $die_w $place [list -100 -$half 0 $half] }
      }
      lappend nets "- $name ( PIN $name ) ( $engine $term ) ;"
    }
  }
  lappend edge_report [list $side [llength $side_pins] [llength $side_engines]]
}

# DEF of a stage: the engines, the given pins and nets, and the nets' text of a routed DEF if any
# The bus's corridors: M6 blockages in the gaps and margins outside the openings' heights, so that
# the bus's tracks across them are the plan's, as over the engines. Without them a bit of a part
# stripe at the north edge took the track that the outline cuts, 2 nm outside it, and the router
# spread the bits in the gaps and squeezed them back at each engine's edge. A blockage counts as a
# wide shape (72 nm of spacing), so it stands off each opening's edge by what that adds to the
# edge's own spacing (40 nm beside the abstract's obstruction, 72 nm at the outline).
proc corridor_blockages {} {
  set result {}
  set wide [$::m6 getSpacing [expr {10 * $::m6_width}]]
  lassign [dict get $::engines e0] e0_x e0_y
  lassign [dict get $::engines e1] e1_x
  lassign [dict get $::engines e2] e2_x e2_y
  foreach {west east heights} [list 0 $e0_x $e0_y [expr {$e0_x + $::block_w}] $e1_x $e0_y \
      [expr {$e1_x + $::block_w}] $e2_x [list $e0_y $e2_y] [expr {$e2_x + $::block_w}] $::die_w $e2_y] {
    set bands {}
    foreach height $heights {
      foreach opening $::openings {
        lassign $opening low high below above
        lappend bands [list [expr {$height + $low - $wide + $below}] [expr {$height + $high + $wide - $above}]]
      }
    }
    set low 0
    foreach band [lsort -integer -index 0 $bands] {
      lassign $band band_low band_high
      if {$band_low > $low} { lappend result "- LAYER M6 RECT ( $west $low ) ( $east $band_low ) ;" }
      set low [expr {max($low, $band_high)}]
    }
    if {$low < $::die_h} { lappend result "- LAYER M6 RECT ( $west $low ) ( $east $::die_h ) ;" }
  }
  return $result
}

proc write_fixture_def {file pins nets {routed_nets {}} {routed_count 0} {vias {}} {extra_blockages {}}} {
  set def [open $file w]
  puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN fixture ;"
  puts $def "UNITS DISTANCE MICRONS $::dbu ;\nDIEAREA ( 0 0 ) ( $::die_w $::die_h ) ;"
  if {$vias ne {}} { puts $def $vias }
  puts $def "COMPONENTS 3 ;"
  foreach {name place} $::engines { puts $def "- $name rpm_engine + FIXED ( [join $place { }] ) N ;" }
  puts $def "END COMPONENTS"
  # Routing blockages from each engine's south and north edges to the die's edge stand for the
  # chip's own blocks there, so that the bus passes the engines through their openings and not
  # round them. They leave the chip's channel to the north and south pins open.
  set blockages {}
  foreach {name place} $::engines {
    lassign $place x y
    # On M6 0.12 um off the outline: the spacing to a wide blockage (72 nm) would close the
    # outermost track of a part stripe, and no M6 wire fits between the outline's 23 nm margin and
    # the blockage. The other layers' blockages abut the outline.
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set clear [expr {$layer eq "M6" ? 120 : 0}]
      foreach {low high} [list 0 [expr {$y - $clear}] [expr {$y + $::block_h + $clear}] $::die_h] {
        foreach {west east} [list $x [expr {$x + $::channel_low}] [expr {$x + $::channel_high}] [expr {$x + $::block_w}]] {
          lappend blockages "- LAYER $layer RECT ( $west $low ) ( $east $high ) ;"
        }
      }
    }
  }
  lappend blockages {*}$extra_blockages
  puts $def "BLOCKAGES [llength $blockages] ;\n[join $blockages \n]\nEND BLOCKAGES\nPINS [llength $pins] ;\n[join $pins \n]\nEND PINS"
  puts $def "NETS [expr {[llength $nets] + $routed_count}] ;"
  if {$routed_nets ne {}} { puts $def $routed_nets }
  if {[llength $nets]} { puts $def [join $nets \n] }
  puts $def "END NETS\nEND DESIGN"
  close $def
}

# What the fixture holds, for the record
set plan [open $out/plan.txt w]
puts $plan "abstract $abstract"
puts $plan "die_um [expr {$die_w / double($dbu)}] [expr {$die_h / double($dbu)}]"
foreach {name place} $engines { puts $plan "engine $name [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]" }
foreach line $bus_report { puts $plan "stripe [join $line { }]" }
foreach line $gap_report { puts $plan "gap [join $line { }]" }
foreach line $edge_report { puts $plan "edge [join $line { }]" }
puts $plan "placement $placement"
puts $plan "exits north [dict get $exits north] south [dict get $exits south]"
puts $plan "nets [llength $nets] pins [llength $pins]"
close $plan

# Two stages, each a session of its own (ROUTE_STAGE). The bus is routed first, alone, and the
# ports' stage routes every edge pin round the routed bus, whose wires the detailed router keeps.
# Both see the chip's tracks only, from the die's origin.
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "bus"}]
if {$stage eq "bus"} {
  write_fixture_def $out/bus.def [lrange $pins 0 [expr {$bus_pin_count - 1}]] [lrange $nets 0 [expr {$bus_net_count - 1}]] \
    {} 0 {} [corridor_blockages]
  read_def $out/bus.def
  source $platform/openRoad/make_tracks.tcl
} else {
  set routed [open $out/bus_routed.def]
  set text [read $routed]
  close $routed
  if {![regexp {\nNETS (\d+) ;\n(.*?)\nEND NETS} $text -> routed_count routed_nets]} {
    error "fixture: no NETS in $out/bus_routed.def"
  }
  if {$routed_count != $bus_net_count} { error "fixture: $out/bus_routed.def has $routed_count nets, not $bus_net_count" }
  set vias {}
  regexp {\n(VIAS \d+ ;\n.*?\nEND VIAS)} $text -> vias
  write_fixture_def $out/fixture.def $pins [lrange $nets $bus_net_count end] $routed_nets $routed_count $vias
  read_def $out/fixture.def
  source $platform/openRoad/make_tracks.tcl
}
set_routing_layers -signal M2-M7

set start [clock seconds]
set grt_status ok
if {$stage eq "bus" && ![info exists ::env(ROUTE_BUS_GRT)]} {
  set file [open $out/bus_guides.txt w]
  puts $file [join $guides \n]
  close $file
  read_guides $out/bus_guides.txt
  set grt_status "planned"
}
if {$grt_status eq "planned"} {
} elseif {[catch {global_route -congestion_report_file $out/grt_$stage.rpt} message]} {
  set grt_status "overflow: [string map {\n { }} $message]"
  global_route -allow_congestion -congestion_report_file $out/grt_$stage.rpt
}
set grt_seconds [expr {[clock seconds] - $start}]

set start [clock seconds]
set drt_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/drt_$stage.rpt -verbose 1]
set bounded [expr {[info exists ::env(ROUTE_BOUNDED)] ? $::env(ROUTE_BOUNDED) : {bus ports}}]
set bounded [expr {$stage in $bounded}]
if {$bounded && [info exists ::env(ROUTE_END_ITER)]} { lappend drt_args -droute_end_iter $::env(ROUTE_END_ITER) }
# The router stops a call whose violations fall too slowly, and a further call goes on from its
# wires: up to three calls. A router that finds no access to a pin stops; the stage then writes
# its DEF unrouted, and the check reads the pins off the tracks from it.
set drt_calls 0
set drt_status ok
set most_calls [expr {$bounded && [info exists ::env(ROUTE_DRT_CALLS)] ? $::env(ROUTE_DRT_CALLS) : 3}]
while {$drt_calls < $most_calls} {
  incr drt_calls
  if {[catch {detailed_route {*}$drt_args}]} {
    set drt_status stopped
    break
  }
  if {[detailed_route_num_drvs] == 0} break
}
set drt_seconds [expr {[clock seconds] - $start}]
write_def $out/[expr {$stage eq "bus" ? "bus_routed.def" : "routed.def"}]

set extraction skipped
if {$drt_status eq "stopped"} {
} elseif {$stage ne "bus" && [catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules; write_spef $out/routed.spef} message]} {
  set extraction "failed: [string map {\n { }} $message]"
} elseif {$stage ne "bus"} {
  set extraction ok
}

set summary [open $out/route_$stage.txt w]
puts $summary "global_route $grt_status"
puts $summary "global_route_seconds $grt_seconds"
puts $summary "detailed_route_seconds $drt_seconds"
puts $summary "detailed_route_calls $drt_calls"
puts $summary "detailed_route $drt_status"
puts $summary "extraction $extraction"
close $summary
