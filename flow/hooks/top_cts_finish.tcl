# Top clock tree finish

source $::env(HOOKS_DIR)/bank_clock.tcl
bank_clock_attach
source $::env(HOOKS_DIR)/cts_finish.tcl
