# Tile floorplan

source $::env(HOOKS_DIR)/scan.tcl

# Swap in scan flops
scan_swap

# Find the pin tracks on the spine edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x > [$die xMin] + 2 * $dbu && $x < [$die xMax] - 2 * $dbu} {
    lappend tracks $x
  }
}

# Collect the ports by bus, west to east
set free {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend free [$bterm getName]
  }
}
proc take_ports {patterns} {
  upvar free free
  set taken {}
  foreach pattern $patterns {
    set group [lsort -dictionary [lsearch -all -inline -glob $free $pattern]]
    set free [lsearch -all -inline -not -glob $free $pattern]
    set taken [concat $taken $group]
  }
  return $taken
}
set west [take_ports $::env(PIN_ORDER_WEST)]
set east [take_ports $::env(PIN_ORDER_EAST)]
set clock [take_ports clk]
if {[llength $free] > 0} {
  utl::error FLW 911 "No place in the pin order for: $free"
}

# Spread both halves evenly with the clock on the centre line
set centre [expr {[llength $tracks] / 2}]
set step [expr {$centre / max([llength $west], [llength $east])}]
set top [expr {[$die yMax] / double($dbu)}]
proc pin_at {name track} {
  upvar tracks tracks dbu dbu top top
  set x [expr {[lindex $tracks $track] / double($dbu)}]
  place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x $top] -force_to_die_boundary
}
pin_at [lindex $clock 0] $centre
set track [expr {$centre - $step * [llength $west]}]
foreach name $west {
  pin_at $name $track
  incr track $step
}
set track [expr {$centre + $step}]
foreach name $east {
  pin_at $name $track
  incr track $step
}
utl::info FLW 912 "Placed [expr {[llength $west] + [llength $east] + 1}] pins on the north edge, $step tracks apart."
