# Global routing of a patched database, for the nets that the patch left without wires

# Every signal net is routed globally on the held placement, as the level's own flow
# routes it, with the base's wires taken off so that they do not count against the
# tracks. Only the guides of the nets without wires in the patched database are kept,
# in 6_0_eco_guides.txt, which eco_route.tcl gives those nets in the patched database,
# where every other net keeps its base wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_patched.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set started [clock seconds]
set block [ord::get_db_block]

# The nets to route, then the base's wiring off
set targets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend targets $net
}
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr stripped
}
puts "ECO guides: [llength $targets] nets without wires; wires of $stripped nets taken off for this session"

# Global routing, with the level's own hooks and arguments
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# The targets' guides
set file [open $::env(RESULTS_DIR)/6_0_eco_guides.txt w]
set count 0
set unguided 0
foreach net $targets {
  set guides [$net getGuides]
  if {![llength $guides]} {
    incr unguided
    continue
  }
  foreach guide $guides {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $file [list [$net getName] [[$guide getLayer] getName] [expr {$via eq "NULL" ? "-" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    incr count
  }
}
close $file
if {$unguided} {
  utl::error FLW 971 "ECO guides: $unguided nets got no guide"
}
puts "ECO guides: $count guides of [llength $targets] nets written after [expr {[clock seconds] - $started}] s"
