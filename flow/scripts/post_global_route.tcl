# After global routing

# Repair slew and load again after timing repair
# Timing repair at global route left seven store-buffer pins at 362 ps of slew against
# 320 (run top-grt-3).
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_slew.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

# Port registers again, on the global routes' parasitics
# Each moved clock pin is routed again, and timing is repaired with the lanes'
# clock-to-output arcs taken early as after the tree (post_cts.tcl), since a register
# moved to an earlier leaf loses hold on the paths into it.
if {[info exists ::env(FGU_PORT_SKEW_CLOCK)]} {
  set ::env(FGU_PORT_SKEW_PARASITICS) global_routing
  source $::env(FGU_SCRIPTS)/port_register_skew.tcl
  unset ::env(FGU_PORT_SKEW_PARASITICS)
  if {[info exists ::env(FGU_HOLD_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(FGU_HOLD_CELLS)]
  }
  if {[info exists ::env(FGU_BLOCK_HOLD_DERATE)]} {
    set block_cells [get_cells -filter "ref_name == $::env(FGU_BLOCK_MASTER)"]
    set_timing_derate -early -cell_delay $::env(FGU_BLOCK_HOLD_DERATE) $block_cells
  }
  repair_timing_helper -max_buffer_percent $::env(FGU_MAX_BUFFER_PERCENT)
  if {[info exists ::env(FGU_BLOCK_HOLD_DERATE)]} {
    report_worst_slack -min
    set_timing_derate -early -cell_delay 0.95 $block_cells
  }
  if {[info exists ::env(FGU_HOLD_CELLS)]} {
    set_dont_use [get_lib_cells $::env(FGU_HOLD_CELLS)]
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_skew.rpt
  estimate_parasitics -global_routing
  check_placement -verbose
  report_worst_slack -max
  report_worst_slack -min
}
