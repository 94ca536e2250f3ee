# Constraints once the clock tree stands

# Read the flow constraints again with the tree built, so that the port
# budgets count from the mean clock arrival at the registers at each corner,
# as sign-off counts them. The constraints written by earlier stages still
# hold the budgets of ideal clocks.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
