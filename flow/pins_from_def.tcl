# Pin places taken from another layout's DEF

# Every signal pin of the block gets exactly the shape, layer and status that the DEF gives it, and
# the block and the DEF must have the same signal pins. Pins in that DEF are all placed N.
proc pins_from_def {block path} {
  set tech [[ord::get_db] getTech]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} { error "pins: no PINS section in $path" }
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} { error "pins: no units in $path" }
  if {$units != [$block getDbUnitsPerMicron]} { error "pins: $path has $units units a micron" }

  set shapes [dict create]
  foreach entry [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*- (\S+) \+ NET} $entry -> name]} continue
    if {[string match "*+ SPECIAL*" $entry]} continue
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
        ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $entry -> status px py]} {
      error "pins: can't read pin $name in $path"
    }
    dict set shapes [string map {\\ ""} $name] [list $layer [expr {$px + $x1}] [expr {$py + $y1}] \
      [expr {$px + $x2}] [expr {$py + $y2}] $status]
  }

  set placed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [[$bterm getNet] isSpecial]} continue
    set name [$bterm getName]
    if {![dict exists $shapes $name]} { error "pins: $name is not a pin of $path" }
    lassign [dict get $shapes $name] layer_name x1 y1 x2 y2 status
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "pins: no layer $layer_name for $name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    dict unset shapes $name
    incr placed
  }
  if {[dict size $shapes]} { error "pins: [dict size $shapes] pins of $path are not in the block, such as [lindex [dict keys $shapes] 0]" }
  puts "pins: $placed pins placed as in $path"
}
