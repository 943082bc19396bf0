# Hand-off layout views

source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_VIEWS)

# Read the slow Liberty and the routed database
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)/6_final.odb
puts "handoff: $design from $::env(HANDOFF_DATABASE)/6_final.odb, [llength [[ord::get_db_block] getInsts]] instances"

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
puts "handoff: wrote $design.lef and $design.v"

# Extract parasitics as the flow's final report does
# The platform has one rule set, so the slow, typical and fast files hold the same
# extraction. The platform's RC settings give the cut resistances.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file delete $design.totCap
foreach corner {slow typical fast} {
  write_spef $views/${design}_$corner.spef
  if {![file exists $views/${design}_$corner.spef]} {
    error "handoff: extraction found no routed net in $::env(HANDOFF_DATABASE)/6_final.odb"
  }
}
puts "handoff: wrote ${design}_slow.spef, ${design}_typical.spef and ${design}_fast.spef"
