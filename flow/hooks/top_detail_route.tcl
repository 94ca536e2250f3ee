# Top detailed route start

# Route the clock distribution's nets alone before the rest, then the
# register trees, as in global routing. Routed with every other net, its wide
# wires were cut into narrow pieces that jog around the crossbar's wires, and
# the tile pins came 120 ps later.
source $::env(HOOKS_DIR)/clock_nets.tcl
source $::env(ROUTER_DETAIL_TCL)
set block [ord::get_db_block]
set trees {}
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [distribution_net $net]} {
    continue
  }
  $net setSpecial
  if {[routed_first $net]} {
    lappend trees $net
  } else {
    lappend others $net
  }
}
utl::info FLW 979 "Clock: detailed routing of the distribution before [llength $trees] register tree nets and [llength $others] other nets."
detailed_route -verbose 0
clock_pin_keepouts_create
foreach net $trees {
  $net clearSpecial
}
detailed_route -verbose 0 {*}$::route_keep_args
foreach net $others {
  $net clearSpecial
}

# Hold the whole distribution through the stage's own pass, the tap stubs
# too. Left free, the trunk and branches were moved to make way for other
# nets, and a main branch came out 3.5 um longer with narrow jogs that put
# four tile columns 11 ps later at SS; a free tap stub was moved onto an M5
# jog beside the pin field and slowed its tile pins' edge by 7 ps at SS
# (run top-route-16). The keep-outs over the tile clock pins stand from the
# register trees' pass to the last one, and top_detail_route_finish.tcl
# frees the distribution and the keep-outs for that pass, which closes the
# stubs' ends at the pins.
foreach net [$block getNets] {
  if {[distribution_net $net]} {
    $net setSpecial
  }
}
