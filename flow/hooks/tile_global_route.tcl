# Tile global route settings

source $::env(HOOKS_DIR)/constraints.tcl
source $::env(HOOKS_DIR)/hold_cells.tcl
source $::env(HOOKS_DIR)/pair_relief.tcl
