# Routing of a patched database

# The placement and the clock tree's cells stay as the patch stage left them. With
# ECO_ROUTE_KEEP = 1, every net whose pins the patch left as they were keeps its base
# wires, and only the nets without wires are routed, on the guides that eco_guides.tcl
# found for them in a global route of the whole level. Otherwise every signal net is
# routed again, globally and in detail, as the level's own flow routes it.
#
# Routing only the changed nets among the base's kept wires, with the global router's
# own incremental mode, did not converge on the lane (runs/eco_layout.rst): incremental
# global routing crashed in updateDirtyRoutes (signal 11) or ran on without end, a whole
# global route with the routed nets held as special nets ended in congestion (397
# overflow), and the detailed router's first pass left 11,038 violations, twice the first
# pass of the base's whole routing, because the copied cones sit among kept wires in the
# FMA, the lane's densest part. Hence the guides from a global route without the kept wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_patched.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set started [clock seconds]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[info exists ::env(ECO_ROUTE_KEEP)] && $::env(ECO_ROUTE_KEEP)} {
  # Give the nets without wires the guides of the whole global route
  set file [open $::env(RESULTS_DIR)/6_0_eco_guides.txt]
  set cleared {}
  set count 0
  while {[gets $file line] >= 0} {
    lassign $line name layer via x0 y0 x1 y1 congested to_term jumper
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      utl::error FLW 972 "ECO: guide for $name, which is not a net without wires"
    }
    if {![dict exists $cleared $name]} {
      $net clearGuides
      dict set cleared $name 1
    }
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] \
      [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}] [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
    incr count
  }
  close $file
  set kept 0
  set bare 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      incr kept
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![dict exists $cleared [$net getName]]} {
      incr bare
    }
  }
  if {$bare} {
    utl::error FLW 973 "ECO: $bare nets without wires have no guide"
  }
  puts "ECO: $kept nets keep their wires; [dict size $cleared] nets to route on $count guides"
} else {
  # Remove the base's signal wiring
  set stripped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
  puts "ECO: wires of $stripped signal nets removed; placement and clock tree cells held"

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
  puts "ECO: global routing took [expr {[clock seconds] - $started}] s"
}

# Detailed routing, with the level's own arguments
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_args " -verbose 1"
set route_args [expr {
  [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $route_args {-drc_report_iter_step 5}]
}]
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt] $route_args]
log_cmd detailed_route {*}$route_args
puts "ECO: detailed routing took [expr {[clock seconds] - $started}] s"

# Repair antennas and route again while diodes go in
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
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
