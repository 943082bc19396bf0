# After the clock tree

# Hang the macros' clock pins back on the clock
source $::env(FGU_SCRIPTS)/hang_clock_pins.tcl

# Spread the subtree buffers of like clock gates
if {[info exists ::env(FGU_SPREAD_GATES)] && $::env(FGU_SPREAD_GATES) ne ""} {
  source $::env(FGU_SCRIPTS)/spread_gate_buffers.tcl
}

# Move the drivers of the long upper nets of the register tree
if {[info exists ::env(FGU_DRIVER_MOVE_CLOCK)]} {
  source $::env(FGU_SCRIPTS)/clock_driver_moves.tcl
}

# Balance the clock trees
set ::clock_tree_built 1
if {[info exists ::env(FGU_BLOCK_MASTER)]} {
  source $::env(FGU_SCRIPTS)/balance_blocks.tcl
}
if {[info exists ::env(FGU_BALANCE_CLOCKS)]} {
  source $::env(FGU_SCRIPTS)/balance_clocks.tcl
}

# Bring late port registers towards the mean
if {[info exists ::env(FGU_PORT_SKEW_CLOCK)]} {
  source $::env(FGU_SCRIPTS)/port_register_skew.tcl
}

# Order the scan chains by clock leaf
if {[info exists ::env(SCAN_CHAINS)]} {
  source $::env(FGU_SCRIPTS)/scan_reorder.tcl
}

# Read the constraints again with the tree built
# at_mean_arrival then gives each port budget a reference pin at the registers' mean
# clock arrival, as sign-off times it.
source $::env(FGU_SDC_FILE)
estimate_parasitics -placement
report_clock_skew

# Free the delay cells for hold repair
# The platform's *xp* pattern bars the HB delay cells too, and with only buffers the
# top's hold repair took 5,500 to 6,700 of them.
if {[info exists ::env(FGU_HOLD_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(FGU_HOLD_CELLS)]
}

# Repair setup and hold, then legalize
# The hardened blocks' clock-to-output arcs are taken early by FGU_BLOCK_HOLD_DERATE
# during this repair alone, in place of the SDC's 0.95: timed flat, hold on the lanes'
# outputs into the top read about 10 ps worse than through the lane's Liberty view
# (flat-route-3), and only the top can add delay there.
if {[info exists ::env(FGU_BLOCK_HOLD_DERATE)]} {
  set block_cells [get_cells -filter "ref_name == $::env(FGU_BLOCK_MASTER)"]
  set_timing_derate -early -cell_delay $::env(FGU_BLOCK_HOLD_DERATE) $block_cells
}
repair_timing_helper -max_buffer_percent $::env(FGU_MAX_BUFFER_PERCENT)
if {[info exists ::env(FGU_BLOCK_HOLD_DERATE)]} {
  report_worst_slack -min
  set_timing_derate -early -cell_delay 0.95 $block_cells
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
