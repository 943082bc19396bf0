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
