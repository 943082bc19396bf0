# Spread the subtree buffers of like clock gates

# The tree builder places each buffer at the centroid of its sinks. Where many gates clock
# registers interleaved over one array (the staging queue's 64 tag entries), every gate's
# root and branch buffers meet at the same spots. This moves the roots onto a grid over the
# whole array and the branch buffers of each half onto a grid over that half, before the
# trees are balanced (runs/top_tag_tree.rst).

proc spread_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isOutputSignal]} { lappend loads [$load getInst] }
    }
  }
  return $loads
}

proc spread_box {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc spread_lower {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

proc spread_grid {insts box} {
  lassign $box x0 y0 x1 y1
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set columns [expr {max(1, int(ceil(sqrt([llength $insts] * $width / $height))))}]
  set rows [expr {int(ceil(double([llength $insts]) / $columns))}]
  set index 0
  foreach inst [lsort -command spread_lower $insts] {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    $inst setLocation [expr {int($x0 + ($column + 0.5) * $width / $columns)}] \
      [expr {int($y0 + ($row + 0.5) * $height / $rows)}]
    incr index
  }
}

# Find each gate's root and branch buffers and the registers below them
set gates {}
set roots {}
set branches {}
set registers {}
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match $::env(FGU_SPREAD_GATES) [$gate getName]]} continue
  lappend gates $gate
  foreach root [spread_loads $gate] {
    if {![string match "clkbuf*" [$root getName]]} continue
    lappend roots $root
    foreach branch [spread_loads $root] {
      if {![string match "clkbuf*" [$branch getName]]} continue
      set sinks {}
      foreach sink [spread_loads $branch] {
        if {![string match "clk*" [$sink getName]]} { lappend sinks $sink }
      }
      lassign [spread_box $sinks] sx0 sy0 sx1 sy1
      lappend branches [list $branch [expr {($sy0 + $sy1) / 2}]]
      lappend registers {*}$sinks
    }
  }
}

# Place the roots over the array and the branch buffers over their halves
if {[llength $roots]} {
  lassign [spread_box $registers] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  set lower {}
  set upper {}
  foreach item $branches {
    lassign $item branch y
    if {$y < $middle} { lappend lower $branch } else { lappend upper $branch }
  }
  spread_grid $roots [list $x0 $y0 $x1 $y1]
  spread_grid $lower [list $x0 $y0 $x1 $middle]
  spread_grid $upper [list $x0 $middle $x1 $y1]

  # Give the gates a stronger cell for the longer wires to their roots
  if {[info exists ::env(FGU_SPREAD_GATE_CELL)] && $::env(FGU_SPREAD_GATE_CELL) ne ""} {
    set cell [[ord::get_db] findMaster $::env(FGU_SPREAD_GATE_CELL)]
    if {$cell eq "NULL"} {
      utl::error FLW 963 "No cell $::env(FGU_SPREAD_GATE_CELL) for the spread gates"
    }
    foreach gate $gates {
      $gate swapMaster $cell
    }
    puts "Clock tree: [llength $gates] gates of $::env(FGU_SPREAD_GATES) take $::env(FGU_SPREAD_GATE_CELL)"
  }
  detailed_placement
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "Clock tree: [llength $roots] roots and [llength $branches] branch buffers of\
    $::env(FGU_SPREAD_GATES) spread over [format %.1f [expr {double($x1 - $x0) / $dbu}]] by\
    [format %.1f [expr {double($y1 - $y0) / $dbu}]] um"
} else {
  puts "Clock tree: no gate matches $::env(FGU_SPREAD_GATES)"
}
