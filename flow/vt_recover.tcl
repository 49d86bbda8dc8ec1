# SLVT cells back to LVT where the slow corner's slack allows

# Each SLVT cell has an LVT twin of the same footprint, so a swap moves no wire. Cells are tried
# from the most slack to the least, and a swap that leaves any path through the cell under the
# margin is undone. Swapping stops once the level's share is at the target. Clock-tree cells stay
# as they are, to keep the tree's skew.
proc vt_recover {corner margin target_pct} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set counted 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    incr counted
    if {![string match *_SL $master]} continue
    set output ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e6} { set slack 1e6 }
    lappend candidates [list $slack $inst $pin]
  }
  set slvt [llength $candidates]
  set goal [expr {int(floor($counted * $target_pct / 100.0))}]
  puts [format "vt: %d SLVT of %d cells (%.2f%%), target %.1f%% (%d)" $slvt $counted \
    [expr {100.0 * $slvt / $counted}] $target_pct $goal]

  set swapped 0
  set undone 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$slvt <= $goal} break
    lassign $candidate slack inst pin
    if {$slack < $margin} break
    set old [$inst getMaster]
    set new [$db findMaster [regsub {_SL$} [$old getName] {_L}]]
    if {$new eq "NULL"} continue
    $inst swapMaster $new
    set worst 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      if {[$iterm getNet] eq "NULL"} continue
      set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$value ne "INF" && $value < $worst} { set worst $value }
    }
    if {$worst < $margin} {
      $inst swapMaster $old
      incr undone
      continue
    }
    incr swapped
    incr slvt -1
  }
  puts [format "vt: %d swapped to LVT, %d undone, %d SLVT of %d cells (%.2f%%), worst setup %.1f ps" \
    $swapped $undone $slvt $counted [expr {100.0 * $slvt / $counted}] [sta::worst_slack -max -corner $corner]]
}
