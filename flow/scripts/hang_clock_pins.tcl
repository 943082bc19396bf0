# Hang the macros' clock pins back on the clock

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FGU_SCRIPTS)/clock_leaves.tcl

# Connect the pins of the root mode to their nets again, by macro
set by_macro {}
foreach item $::hung_clock_pins {
  lassign $item iterm root_name pin mode
  if {$mode eq "root"} {
    $iterm connect [$block findNet $root_name]
    dict lappend by_macro [[$iterm getInst] getName] $item
  }
}
estimate_parasitics -placement

# Clock each macro of the root mode through a buffer of its own
# A bank's clock pin loads 25 fF and a lane's 28 fF, so one buffer for several macros
# gave 700 ps of slew. The buffer stands just outside the macro, level with its clock
# pins, on the side that they face.
dict for {name items} $by_macro {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach item $items {
    lassign $item iterm root_name pin mode
    lassign [$iterm getAvgXY] found pin_x pin_y
    set sum_x [expr {$sum_x + $pin_x}]
    set sum_y [expr {$sum_y + $pin_y}]
    lappend pins $pin
  }
  set box [[$block findInst $name] getBBox]
  set x [expr {$sum_x / [llength $items]}]
  set y [expr {$sum_y / [llength $items]}]
  set x [expr {abs($x - [$box xMax]) < abs($x - [$box xMin]) ? [$box xMax] + $dbu : [$box xMin] - 2 * $dbu}]
  insert_buffer -buffer_cell $::env(FGU_CLOCK_HANG_BUFFER) -net [get_nets $root_name] \
    -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clkbuf -net_name macro_clk
  puts [format "Clock tree: %s clocked from %s through its own buffer at (%.1f, %.1f)" $name $root_name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Connect each pin of the leaves and leaf_buffer modes to the register leaf whose
# driver is nearest. In the leaf_buffer mode the pin gets a buffer of its own, a twin
# of the leaf's driver beside it and fed from the same net: so the macro is clocked with
# the registers there, and the leaf's registers don't share their net with the wire to
# the macro (run top-signoff-4: 60.07 ps of clock slew at TT on a leaf whose net also
# ran 30 um to a bank's clock pin).
set leaf_buffers 0
foreach item $::hung_clock_pins {
  lassign $item iterm root_name pin mode
  if {$mode ne "leaves" && $mode ne "leaf_buffer"} continue
  set leaves [hang_leaf_nets [$block findNet $root_name]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set box [[$driver getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 940 "No register leaf on $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {$mode eq "leaves"} {
    $iterm connect $best
    puts [format "Clock pin %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    continue
  }
  set driver ""
  foreach candidate [$best getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  set feed ""
  foreach input [$driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set feed [$input getNet]
    }
  }
  if {$feed eq ""} {
    utl::error FLW 941 "No input net on [$driver getName], the driver of [$best getName]"
  }
  $iterm connect $feed
  set box [$driver getBBox]
  incr leaf_buffers
  insert_buffer -buffer_cell [[$driver getMaster] getName] -net [get_nets [$feed getName]] \
    -load_pins [list $pin] \
    -location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name macro_leafbuf_$leaf_buffers -net_name macro_leaf_clk_$leaf_buffers
  puts [format "Clock pin %s/%s through its own %s beside %s, fed from %s, %.1f um from it" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$driver getMaster] getName] \
    [$driver getName] [$feed getName] [expr {double($best_distance) / $dbu}]]
}
estimate_parasitics -placement
