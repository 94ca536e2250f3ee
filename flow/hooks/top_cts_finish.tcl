# Top clock tree finish

source $::env(HOOKS_DIR)/top_clock_balance.tcl
source $::env(HOOKS_DIR)/bank_clock.tcl
bank_clock_attach

# Keep repair off the nets on the wide rule, once the banks hang on them
source $::env(HOOKS_DIR)/clock_nets.tcl
foreach net [[ord::get_db_block] getNets] {
  if {[distribution_net $net]} {
    set_dont_touch [$net getName]
  }
}

# Order the scan chains by leaf clock net before hold repair
source $::env(HOOKS_DIR)/scan_order.tcl
scan_order_by_leaf
source $::env(HOOKS_DIR)/cts_finish.tcl
