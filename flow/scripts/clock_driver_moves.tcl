# Move the drivers of the register tree's long upper nets to their loads
# The tree builder keeps its upper buffers near the die's middle row and may feed a
# far cluster of leaf buffers over one long net. At global route of the third top
# placement, clknet_4_5__leaf_clk_regs ran from (121, 128) to nine leaf buffers within
# 40 um of (157, 35), and those leaves came 57 to 66 ps after the registers' mean
# arrival: the net's far end sees the whole cluster's load through the whole wire.
# Each upper net of FGU_DRIVER_MOVE_CLOCK whose loads lie more than FGU_DRIVER_MOVE_DISTANCE um
# from its driver, and within a box at most FGU_DRIVER_MOVE_SPREAD times that distance
# (half-perimeter), has its driver moved to the loads' centroid, so that the long wire
# feeds one buffer input and the cluster's load hangs on a short net. A repeater added
# at the centroid in place of the move (trial at the tree, not kept) took the far
# leaves only 8 ps earlier, since it added a buffer's delay to what it saved.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set move_distance [expr {$::env(FGU_DRIVER_MOVE_DISTANCE) * $dbu}]
set move_spread $::env(FGU_DRIVER_MOVE_SPREAD)
proc move_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [hang_leaf_nets [[$block findBTerm $::env(FGU_DRIVER_MOVE_CLOCK)] getNet]]
set leaf_names {}
foreach net $leaves { dict set leaf_names [$net getName] 1 }
# The upper nets: nets of the register tree whose loads are all clock buffers
set upper {}
set pending [list [[$block findBTerm $::env(FGU_DRIVER_MOVE_CLOCK)] getNet]]
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]] || [dict exists $leaf_names [$net getName]]} continue
  dict set seen [$net getName] 1
  set all_buffers 1
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} { set driver $inst; continue }
    if {![$iterm isInputSignal]} continue
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { set all_buffers 0; continue }
    lappend loads $iterm
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
    }
  }
  if {$driver ne "" && $all_buffers && [llength $loads] > 1} { lappend upper [list $net $driver $loads] }
}

set moves 0
foreach entry $upper {
  lassign $entry net driver loads
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [move_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set cy [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  lassign [move_center $driver] dx dy
  set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$distance <= $move_distance || $spread > $move_spread * $distance} continue
  set box [$driver getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  $driver setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
  $driver setPlacementStatus PLACED
  incr moves
  puts [format "Clock driver move: %s driver %s moved from (%.1f, %.1f) to %d buffers within %.1f um of (%.1f, %.1f), %.1f um away" \
    [$net getName] [$driver getName] [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] [llength $loads] \
    [expr {double($spread) / $dbu}] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [expr {double($distance) / $dbu}]]
}
puts "Clock driver move: $moves of [llength $upper] upper nets with their drivers moved"
estimate_parasitics -placement
