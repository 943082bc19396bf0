# Lane pins

# Give each interface a slice of its edge, north to south in data-flow order
# The west edge takes the picked operation and fills first, then clock, reset and scan,
# then the divide operands that leave the operand collector. The east edge takes the
# exported operands first, then the shuffle result, status and scan.
proc place_interfaces {edge groups high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set low [expr {double([$die yMin]) / $dbu + 1.0}]
  set x [expr {$edge eq "left" ? double([$die xMin]) / $dbu : double([$die xMax]) / $dbu}]
  set total 0
  set members {}
  foreach patterns $groups {
    set names {}
    foreach port [get_ports $patterns] {
      lappend names [get_full_name $port]
    }
    set names [lsort -dictionary $names]
    lappend members $names
    incr total [llength $names]
  }

  # Spread each group evenly over its slice, first bit at the north, on M4 tracks
  # Packed at the placer's two-track spacing, the pins of each group filled only the
  # south end of their slice, and the top's cells crowded against that stretch of the
  # face (top-route-3).
  set top $high
  foreach names $members {
    set bottom [expr {$top - ($high - $low) * [llength $names] / $total}]
    set tracks [expr {max(2, int(($top - $bottom) / [llength $names] / $::lane_pin_pitch))}]
    set step [expr {$tracks * $::lane_pin_pitch}]
    set y [expr {$::lane_pin_offset + floor(($top - $step / 2 - $::lane_pin_offset) / $::lane_pin_pitch) * $::lane_pin_pitch}]
    foreach name $names {
      place_pin -pin_name $name -layer M4 -location [list $x [format %.3f $y]] -force_to_die_boundary
      set y [expr {$y - $step}]
    }
    puts "Pins [lindex $names 0] .. [lindex $names end]: $edge [format %.1f $bottom]-[format %.1f $top] um, every $tracks tracks"
    set top $bottom
  }
}

# M4 tracks
set ::lane_pin_pitch 0.048
set ::lane_pin_offset 0.012

# Keep the west pins below the bank row
# The banks face their pairs across the channels, so the row's west end is the back of
# bank 0, which blocks M2 and M4. Pins beside it routed round the bank, and global
# routing overflowed there (run lane-grt-1).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_bottom [expr {double([[$block getDieArea] yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_bottom [expr {min($bank_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
place_interfaces left {pick_* fill_* {clk rst_n scan_en scan_in*} divide_*} [expr {$bank_bottom - 1.0}]
place_interfaces right {operand_* shuffle_* status_* scan_out*} [expr {double([[$block getDieArea] yMax]) / $dbu - 1.0}]
