# Hand-off timing view of one corner

set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_VIEWS)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "handoff: a timing view is written with one corner loaded, not $corner"
}

# Read the corner's Liberty, the routed database and its parasitics
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)/6_final.odb
read_spef $views/${design}_$corner.spef

# Read the functional constraints less the input drivers
# write_timing_model would add the clock port's driving cell to every arc.
set input [open $views/${design}_func.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $input] ""]
close $input
set sdc $::env(OBJECTS_DIR)/${design}_func_undriven.sdc
set output [open $sdc w]
puts $output $text
close $output
read_sdc $sdc

# Write the view
# The model includes any source latency, so it is set to zero as in the flow's own views.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/${design}_$corner.lib
puts "handoff: wrote ${design}_$corner.lib with only the $corner corner loaded"
