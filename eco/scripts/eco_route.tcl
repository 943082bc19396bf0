# Routing of a patched database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_patched.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set started [clock seconds]

# Route the unrouted nets globally, with the routed ones held
# Incremental global routing in the patch stage crashed in updateDirtyRoutes (signal 11)
# with the swept nets destroyed, and ran for 14 minutes on one thread without them. A
# whole global route counts the base's wires against the tracks and routes every net
# again on top of them, so the routed nets are made special while it runs, which leaves
# them out. Congestion is allowed: the remaining tracks are counted coarsely, and the
# detailed router decides.
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net setSpecial
    lappend held $net
  }
}
puts "ECO: [llength $held] routed nets held during global routing"
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
foreach net $held {
  $net clearSpecial
}
puts "ECO: global routing took [expr {[clock seconds] - $started}] s"

# Route the changed nets
# The router keeps the base's wiring and routes the nets whose wires the patch stage
# removed, but every pass still walks the whole block.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
puts "ECO: detailed routing took [expr {[clock seconds] - $started}] s"

# Repair antennas and route again while diodes go in
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas]} break
  repair_antennas
  detailed_route {*}$route_args
  puts "ECO: antenna round $round done after [expr {[clock seconds] - $started}] s"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  utl::error FLW 970 "ECO: nets are left unrouted"
}
puts "ECO: routing stage took [expr {[clock seconds] - $started}] s"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
