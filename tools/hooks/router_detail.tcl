# Router settings of the top's detailed route

# Let the clock distribution's nets give way last in every pass after their
# own. Routed alone first, they were still moved to make way for other nets
# later, and a main branch of the H-tree came out 3.5 um longer with short
# narrow jogs, which put its four tile columns 11 ps later at SS.
set ::route_keep_args {}
foreach net [[ord::get_db_block] getNets] {
  if {[distribution_net $net]} {
    lappend ::route_keep_args [$net getName]
  }
}
set ::route_keep_args [list -first_nets $::route_keep_args]
set ::env(DETAILED_ROUTE_ARGS) [concat -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1 -drc_report_iter_step 5 $::route_keep_args]
