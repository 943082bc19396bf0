# Lane clock insertion

# Load the view's database, constraints and parasitics
# The parasitics are read for each corner, because without -corner only the first
# corner of the session gets them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb $::env(ABSTRACT_SOURCE).sdc
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# Measure the registers' mean clock arrival at each corner
# The view's constraints leave the clock port undriven, as the views do, so the mean
# counts from the lane's clock pin.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set registers [dict size [lindex [::clock_arrival::measure clk] 1]]
set insertion {}
foreach corner $::env(CORNERS) {
  dict set insertion $corner [format %.5f [expr {[sta::time_ui_sta [mean_clock_arrival clk $corner]] * 1e9}]]
}

# Write them beside the views
set file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_clock.tcl
set channel [open $file w]
puts $channel "# Lane clock insertion"
puts $channel "set lane_registers $registers"
puts $channel "set lane_insertion_ns {$insertion}"
close $channel
puts "Lane clock: $registers registers, mean insertion $insertion ns, written to $file"
