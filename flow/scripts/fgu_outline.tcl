# Top outline

# Measure a lane
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane [[ord::get_db] findMaster fgu_lane]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
set channel 8.0
set west_utilization $::env(FGU_WEST_UTILIZATION)
set east_utilization $::env(FGU_EAST_UTILIZATION)
set row_height 0.27
set site_width 0.054

# Sum each band's cells
# The east band holds the shuffle, store buffer and completion, the west band the rest.
set west_area 0.0
set east_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fgu_lane"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_width [expr {max($macro_width, double([$master getWidth]) / $dbu)}]
    continue
  }
  if {[regexp {^(u_shuffle|u_store_buffer|u_completion)[./]} [$inst getName]]} {
    set east_area [expr {$east_area + $area}]
  } else {
    set west_area [expr {$west_area + $area}]
  }
}

# Size the column and the bands
# Each band's width follows from its own cells at its own utilization, and the west
# band also holds a queue bank. The core is one row taller than the lane column and its
# margins are whole sites and rows, so that snapping to rows never cuts a lane.
set column_height [expr {(ceil((4 * $lane_height + 3 * $channel) / $row_height) + 1) * $row_height}]
set west_width [expr {ceil($west_area / $west_utilization / $column_height + $macro_width + 2.0)}]

# Keep the frozen outline
# The die is fixed once the limits hold it, so a west band set in the configuration
# takes the place of the derived one, and its utilization is reported instead.
if {[info exists ::env(FGU_WEST_WIDTH)] && $::env(FGU_WEST_WIDTH) ne ""} {
  set west_width $::env(FGU_WEST_WIDTH)
  puts [format "Top west band fixed at %.1f um, %.1f%% utilized by its synthesized cells" $west_width \
    [expr {100.0 * $west_area / (($west_width - $macro_width - 2.0) * $column_height)}]]
}
set east_width [expr {ceil($east_area / $east_utilization / $column_height)}]
set core_width [expr {ceil(($west_width + $lane_width + $east_width) / $site_width) * $site_width}]
set margin_x [expr {19 * $site_width}]
set margin_y [expr {4 * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $column_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $column_height}]]
set ::env(FGU_WEST_BAND) $west_width
set ::env(FGU_LANE_CHANNEL) $channel
puts [format "Top bands: west %.1f um for %.0f um2 of cells, east %.1f um for %.0f um2" $west_width $west_area $east_width $east_area]
puts [format "Top core %.2f x %.2f um, lanes %.2f x %.2f um with %.1f um channels" $core_width $column_height $lane_width $lane_height $channel]
