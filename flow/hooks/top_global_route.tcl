# Top global route settings

source $::env(HOOKS_DIR)/constraints.tcl
source $::env(HOOKS_DIR)/hold_cells.tcl

# Keep more of M6 and M7 for routes, because the buses pass the banks over
# the spine and the tile rows on these layers, where nothing else runs but
# the grid's via stacks
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Keep the buffers at the input pins. They are put in by hand after the
# tree, and timing repair here took the one of spin_tvalid out, which left
# the port driving logic directly (run top-route-13).
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match pin_buffer_* [$inst getName]]} {
    set_dont_touch [$inst getName]
    incr kept
  }
}
utl::info FLW 993 "Kept $kept pin buffers from timing repair."

# Hold the clock distribution to its layers
source $::env(ROUTER_CLOCK_TCL)

# Route the clock distribution ahead of all other nets. Routed together, the
# crossbar's buses took the tracks over the banks, and the distribution's
# wide wires went round the banks on M2 to M5. The flow's first full
# global_route call is therefore done in three passes: the distribution
# alone, then the register trees around it, then every other net. With the
# register trees in the first pass, the distribution's routes followed their
# placement, and a change of the straps beside the banks moved the spread of
# the tile clock pins from 13.2 to 16.5 ps.
source $::env(HOOKS_DIR)/clock_nets.tcl
rename global_route stock_global_route
proc global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    return [stock_global_route {*}$args]
  }
  rename global_route {}
  rename stock_global_route global_route
  set trees {}
  set others {}
  foreach net [[ord::get_db_block] getNets] {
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
  utl::info FLW 978 "Clock: routing the distribution before [llength $trees] register tree nets and [llength $others] other nets."
  global_route -allow_congestion
  global_route -start_incremental
  foreach net $trees {
    $net clearSpecial
  }
  global_route -end_incremental
  global_route -start_incremental
  foreach net $others {
    $net clearSpecial
  }
  set report [lsearch -exact $args -congestion_report_file]
  if {$report >= 0} {
    global_route -end_incremental -congestion_report_file [lindex $args [expr {$report + 1}]]
  } else {
    global_route -end_incremental
  }
}
