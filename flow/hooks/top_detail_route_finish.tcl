# Top detailed route finish

# Free the held distribution and take the keep-outs over the tile clock
# pins away, and route once more, which closes what the held wires left open
# at the tap stubs' ends (6 to 8 markers in the trials of run top-grt-6, 7
# with the stubs held in run top-route-16) in the room that the keep-outs
# kept free.
source $::env(HOOKS_DIR)/clock_nets.tcl
set held 0
foreach net [[ord::get_db_block] getNets] {
  if {[distribution_net $net] && [$net isSpecial]} {
    $net clearSpecial
    incr held
  }
}
utl::info FLW 996 "Clock: $held distribution nets freed after the detailed route."
clock_pin_keepouts_remove
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
