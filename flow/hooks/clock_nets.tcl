# Clock nets routed first

# Tell whether a net belongs to the distribution: the nets that carry its
# wide rule
proc distribution_net {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule ne "NULL" && [$rule getName] eq "clock_distribution"}]
}

# Tell whether a net is routed ahead of the others: every clock net. Left
# to share the tracks with the crossbar's buses, the register trees' nets
# took detours, and the routed trees came 100 to 170 ps later than built.
proc routed_first {net} {
  return [expr {[distribution_net $net] || [$net getSigType] eq "CLOCK"}]
}

# Keep other nets' wires off the tile clock pins' approach while they are
# routed, and free the place again for the last pass. The router lands a
# distribution stub's wide wire on the pin with a short narrow end, and the
# two pieces break the rule on the least overlap of one net's shapes. The
# last pass mended that where it had room (six stubs in run top-route-15),
# and left it where the pin field's wires on M6 and M7 crowded the pin (one
# stub, and seven with the stubs held, in the trials of run top-route-16).
# Each keep-out spans the pin's center by CLOCK_PIN_KEEPOUT_X um either way
# and reaches CLOCK_PIN_KEEPOUT_Y um from the tile edge into the spine, on
# the stubs' layers; the pin's own layer stays free for the pin field.
proc clock_pin_keepouts_create {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round($::env(CLOCK_PIN_KEEPOUT_X) * $dbu)}]
  set reach [expr {round($::env(CLOCK_PIN_KEEPOUT_Y) * $dbu)}]
  set ::clock_pin_keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dslash_tile"} {
      continue
    }
    set iterm [$inst findITerm clk]
    set pin [$iterm getBBox]
    set outline [$inst getBBox]
    set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMax] >= [$outline yMax]} {
      set y0 [$outline yMax]
      set y1 [expr {$y0 + $reach}]
    } else {
      set y1 [$outline yMin]
      set y0 [expr {$y1 - $reach}]
    }
    foreach name $::env(CLOCK_PIN_KEEPOUT_LAYERS) {
      set layer [[ord::get_db_tech] findLayer $name]
      lappend ::clock_pin_keepouts [odb::dbObstruction_create $block $layer \
        [expr {$cx - $half}] $y0 [expr {$cx + $half}] $y1]
    }
  }
  utl::info FLW 997 "Clock: [llength $::clock_pin_keepouts] keep-outs over the tile clock pins' approach."
}
proc clock_pin_keepouts_remove {} {
  if {![info exists ::clock_pin_keepouts]} {
    utl::error FLW 999 "Clock: no keep-outs over the tile clock pins to remove."
  }
  foreach obstruction $::clock_pin_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 998 "Clock: [llength $::clock_pin_keepouts] keep-outs over the tile clock pins removed."
  set ::clock_pin_keepouts {}
}
