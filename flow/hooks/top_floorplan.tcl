# Top floorplan

source $::env(HOOKS_DIR)/scan.tcl

# Apply the router's own settings, which the design keeps for later stages
source $::env(ROUTER_TOP_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(DIE_MARGIN)
set spine_height $::env(SPINE_HEIGHT)

# Find the tiles and banks
set tiles {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    dslash_tile { lappend tiles $inst }
    fakeram_256x64 { lappend banks $inst }
  }
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set pitch [expr {$tile_width + $::env(TILE_CHANNEL)}]
set columns [expr {[llength $tiles] / 2}]
set spine_bottom [expr {$margin + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]

# Place tile k in column k/2, the even ones in the lower row. The upper row
# is mirrored, so that both rows turn their pin edge to the spine.
foreach tile $tiles {
  if {![regexp {tile\\?\[([0-9]+)\\?\]} [$tile getName] -> k]} {
    utl::error FLW 932 "No tile index in [$tile getName]."
  }
  set x [expr {$margin + ($k / 2) * $pitch}]
  if {$k % 2 == 0} {
    place_macro -macro_name [$tile getName] -location [list $x $margin] -orientation R0 -exact
  } else {
    place_macro -macro_name [$tile getName] -location [list $x $spine_top] -orientation MX -exact
  }
}

# Stand the banks upright, back to back in pairs, over the middle four
# columns and centred in the spine. The left bank of a pair keeps its pins
# on the west edge and the right one is mirrored to face east, so both face
# the crossbar logic beside the pair.
set banks [lmap pair [lsort -dictionary -index 0 [lmap bank $banks {list [$bank getName] $bank}]] {
  lindex $pair 1
}]
if {[llength $banks] != 8} {
  utl::error FLW 933 "The top holds [llength $banks] banks, 8 are planned."
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set first_column [expr {($columns - 4) / 2}]

# Snap the banks to the M4 pitch of 0.048 um in y, so that their M4 pins
# land on the top's tracks, and the pairs to whole sites in x
set bank_y [expr {round(($spine_bottom + ($spine_height - $bank_height) / 2) / 0.048) * 0.048}]
foreach {left right} $banks pair {0 1 2 3} {
  set centre [expr {$margin + ($first_column + $pair) * $pitch + $tile_width / 2}]
  set centre [expr {round($centre / 0.432) * 0.432}]
  place_macro -macro_name [$left getName] -location [list [expr {$centre - $bank_width}] $bank_y] \
    -orientation R0 -exact
  place_macro -macro_name [$right getName] -location [list $centre $bank_y] -orientation MY -exact
}
foreach inst [concat $tiles $banks] {
  $inst setPlacementStatus FIRM
}

# Keep cells out of the strips between each bank pair and the tile rows,
# because the tile pins under the pair and the buses past it need all the
# tracks there. The tap cells' stage adds hard blockages over the same
# strips, which keep repair buffers out too.
set strip_halo $::env(BANK_STRIP_HALO)
foreach pair {0 1 2 3} {
  set left [lindex $banks [expr {2 * $pair}]]
  set box [$left getBBox]
  set x0 [expr {[$box xMin] - round($strip_halo * $dbu)}]
  set x1 [expr {[$box xMax] + round(($bank_width + $strip_halo) * $dbu)}]
  foreach {y0 y1} [list [expr {round($spine_bottom * $dbu)}] [$box yMin] [$box yMax] [expr {round($spine_top * $dbu)}]] {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
  }
}

# Swap in scan flops
scan_swap

# List the pin places on the west or east edge between two heights, on
# every other track of each pin layer
proc edge_slots {lo hi} {
  upvar block block tech tech dbu dbu
  set slots {}
  foreach name $::env(PIN_LAYERS) {
    foreach {y skipped} [[$block findTrackGrid [$tech findLayer $name]] getGridY] {
      if {$y >= $lo * $dbu && $y <= $hi * $dbu} {
        lappend slots [list [expr {double($y) / $dbu}] $name]
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

# List the ports without a place that match the patterns, bus by bus
proc ports_matching {patterns} {
  upvar block block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      lappend names [$bterm getName]
    }
  }
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  return $ports
}

# Place ports in order on the first free slots
proc place_ports {ports slots x} {
  if {[llength $ports] > [llength $slots]} {
    utl::error FLW 934 "[llength $ports] pins do not fit [llength $slots] places."
  }
  foreach name $ports slot [lrange $slots 0 [expr {[llength $ports] - 1}]] {
    lassign $slot y layer
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

# Put the scan ports of each tile on the die edge beside it, straight over
# the tile from its own scan pins, so that the chains of the far tiles do not
# cross the die to the west edge. The top's own chains stay on the west edge.
set scan_layer $::env(SCAN_PIN_LAYER)
set scan_tracks [[$block findTrackGrid [$tech findLayer $scan_layer]] getGridX]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set tile_scan_ports 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "dslash_tile"
        || ![string match scan_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set track [lsearch -sorted -integer -bisect $scan_tracks $x]
    set x [expr {double([lindex $scan_tracks $track]) / $dbu}]
    if {[[[$iterm getInst] getBBox] yMin] > [[$block getDieArea] yMax] / 2} {
      set y $die_height
    } else {
      set y 0
    }
    place_pin -pin_name [$bterm getName] -layer $scan_layer -location [list $x $y] -force_to_die_boundary
    incr tile_scan_ports
  }
}

# Put the clock at the west midpoint, the operand stream below it and the
# spinor stream and test pins above it, all within the spine, where the
# input registers are
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set middle [expr {($spine_bottom + $spine_top) / 2.0}]
place_pin -pin_name clk -layer [lindex $::env(PIN_LAYERS) 0] -location [list 0 $middle] \
  -force_to_die_boundary
set south [lreverse [edge_slots $spine_bottom [expr {$middle - 0.5}]]]
place_ports [ports_matching $::env(PIN_WEST_SOUTH)] $south 0
set north [edge_slots [expr {$middle + 0.5}] $spine_top]
place_ports [ports_matching $::env(PIN_WEST_NORTH)] $north 0

# Put the result stream on the east edge, centred on the spine
set east [edge_slots $spine_bottom $spine_top]
set results [ports_matching $::env(PIN_EAST)]
set first [expr {([llength $east] - [llength $results]) / 2}]
place_ports $results [lrange $east $first end] $die_width

# Check that every port has a place
set placed 0
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  } else {
    incr placed
  }
}
if {[llength $missing]} {
  utl::error FLW 935 "No place in the pin plan for: [lrange $missing 0 9]"
}
utl::info FLW 936 "Placed $placed pins, $tile_scan_ports of them beside the tiles."
