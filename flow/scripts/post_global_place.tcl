# After global placement

# Stitch the scan chains
source $::env(FGU_SCRIPTS)/scan_stitch.tcl
scan_stitch::stitch $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_CLOCKS) $::env(REPORTS_DIR)/scan_chains.txt

# Join supplies of the cells placement and stitching added
global_connect

# Stop on a broken setup
source $::env(FGU_SCRIPTS)/flow_check.tcl
