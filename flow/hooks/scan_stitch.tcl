# Scan chains

source $::env(HOOKS_DIR)/scan.tcl

# Link the scan flops by location now that they have a place
scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT)
estimate_parasitics -placement

# Connect the supplies of the scan output buffers
global_connect
