# After global routing

# Repair slew and load again after timing repair
# Timing repair at global route left seven store-buffer pins at 362 ps of slew against
# 320 (run top-grt-3).
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental

# Drivers of nets that reach more than one lane
# Such a net runs along the lane column, up to 220 um. Repair sized four of them BUFx2 on
# the global-route estimate, and after detailed routing they reached 323 to 329 ps of
# slew at SS against 320, which the metal-neutral ECO stage could not mend (clean-2). A
# buffer or inverter driving pins of more than one FGU_BLOCK_MASTER instance is sized to
# at least FGU_BROADCAST_DRIVE, in its own threshold voltage; with BUFx4f on the same
# wires, the four read under the limit.
if {[info exists ::env(FGU_BROADCAST_DRIVE)] && [info exists ::env(FGU_BLOCK_MASTER)]} {
  set broadcast_resized 0
  set broadcast_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set blocks 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] getName] eq $::env(FGU_BLOCK_MASTER)} {
        incr blocks
      }
    }
    if {$blocks < 2 || $driver eq ""} continue
    incr broadcast_nets
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind drive fast vt]} continue
    if {$drive >= $::env(FGU_BROADCAST_DRIVE)} continue
    set new [expr {$kind eq "BUF" ? "BUFx$::env(FGU_BROADCAST_DRIVE)f_ASAP7_75t_$vt" : "INVx$::env(FGU_BROADCAST_DRIVE)_ASAP7_75t_$vt"}]
    if {[[ord::get_db] findMaster $new] eq "NULL"} {
      puts "Broadcast: no $new for [$driver getName]"
      continue
    }
    puts "Broadcast: [$driver getName] $master -> $new ([$net getName], $blocks lanes)"
    replace_cell [$driver getName] $new
    incr broadcast_resized
  }
  puts "Broadcast: $broadcast_resized of the drivers of $broadcast_nets nets into more than one lane resized"
}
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
