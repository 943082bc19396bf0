# Supply feed points for sign-off

read_db $::env(TOP_FLOORPLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the via arrays of a net between two layers inside a box
proc via_points {block net_name bottom top box} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend points [list $x $y]
      }
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $points]]]
}

# Write points as a TOML array, four a line
proc write_points {file key layer points origin_x origin_y dbu} {
  puts $file "$key = \["
  for {set i 0} {$i < [llength $points]} {incr i 4} {
    set line {}
    foreach point [lrange $points $i [expr {$i + 3}]] {
      lassign $point x y
      lappend line [format {["%s", %.3f, %.3f]} $layer [expr {double($x - $origin_x) / $dbu}] [expr {double($y - $origin_y) / $dbu}]]
    }
    puts $file "  [join $line {, }],"
  }
  puts $file "\]"
}

# Feed the top at its bumps
# Each bump is its 16 um pad, so its points are the M8 to M9 vias of its rail under
# the pad. The bumps are those of the floorplan's drop estimate.
set file [open $::env(TOP_SOURCES) w]
puts $file "# Written by make flow-sources from [file tail $::env(TOP_FLOORPLAN)]"
foreach net_name {VDD VSS} {
  set points {}
  set bumps 0
  set locations [open $::env(TOP_REPORTS)/bumps_$net_name.loc]
  foreach line [split [read $locations] "\n"] {
    if {[scan $line "%f, %f, %f" x y size] != 3} continue
    set half [expr {$size / 2}]
    set box [list [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
      [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]]
    set under [via_points $block $net_name M8 M9 $box]
    if {![llength $under]} {
      utl::error FLW 952 "No M9 strap of $net_name under the bump at ($x, $y)"
    }
    lappend points {*}$under
    incr bumps
  }
  close $locations
  puts "Top feed points on $net_name: [llength $points] under $bumps bumps"
  write_points $file "sources.$net_name" M9 $points 0 0 $dbu
}
close $file

# Feed the lane where the top's straps land on its M5 straps
# Each via array between M5 and M6 over lane 0 is one point, in the lane's coordinates.
set lane [$block findInst u_lane0]
if {$lane eq "NULL" || [$lane getOrient] ne "R0"} {
  utl::error FLW 950 "No u_lane0 placed R0 in $::env(TOP_FLOORPLAN)"
}
set lane_box [$lane getBBox]
lassign [$lane getLocation] lane_x lane_y
# Keep the points that lie on the lane's own M5 straps: some vias land on its pin
# shapes beyond the straps' ends.
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LANE_DATABASE)
set lane_block [[$lane_db getChip] getBlock]
set file [open $::env(LANE_SOURCES) w]
puts $file "# Written by make flow-sources from [file tail $::env(TOP_FLOORPLAN)]"
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$lane_block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set points {}
  foreach point [via_points $block $net_name M5 M6 [list [$lane_box xMin] [$lane_box yMin] [$lane_box xMax] [$lane_box yMax]]] {
    lassign $point x y
    set x [expr {$x - $lane_x}]
    set y [expr {$y - $lane_y}]
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend points [list $x $y]
        break
      }
    }
  }
  puts "Lane feed points on $net_name: [llength $points]"
  write_points $file "sources.$net_name" M5 $points 0 0 $dbu
}
close $file
