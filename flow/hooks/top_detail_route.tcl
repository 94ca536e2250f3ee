# Top detailed route start

# Route the clock distribution's nets alone before the rest, then the
# register trees, as in global routing. Routed with every other net, its wide
# wires were cut into narrow pieces that jog around the crossbar's wires, and
# the tile pins came 120 ps later.
source $::env(HOOKS_DIR)/clock_nets.tcl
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
foreach net $trees {
  $net clearSpecial
}
detailed_route -verbose 0
foreach net $others {
  $net clearSpecial
}
