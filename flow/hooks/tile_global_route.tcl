# Tile global route settings

source $::env(HOOKS_DIR)/constraints.tcl
source $::env(HOOKS_DIR)/hold_cells.tcl
