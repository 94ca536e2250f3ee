# Relieve the tile's global route at its strap pairs
#
# Each M5 strap pair of the tile's grid has a via stack from every rail of
# its net, and each stack puts pads on M3 and M4. A scan flop or latch also
# draws M2 wiring of its own across most of the M2 tracks of its row. Where
# such cells sit on a pair in the accumulator's register array or under the
# pin edge, the gcells beside the pair are left with fewer horizontal tracks
# than the nets that cross them, and the global route ended with 8 gcell
# edges over their adjusted capacity. Moving all such cells off all pairs
# after the tree took the tile tree's insertion 2.6 ps later, over its
# budget. So only the cells at the pairs next to an edge over capacity are
# moved: after each full or incremental global route, the cells with M2
# wiring that lie on a pair within PAIR_RELIEF_REACH_X um across and
# PAIR_RELIEF_REACH_Y um along such an edge's gcell are legalized off the
# pair, every other cell and the clock gates holding their places, and the
# nets of the moved cells are routed again, for up to PAIR_RELIEF_ROUNDS
# rounds. Edges over capacity that lie on no pair are left as they are and
# stay in the router's report.

namespace eval pair_relief {
  variable pairs {}
  variable wired {}
}

# The strap pairs as x ranges in database units, and the masters with M2
# wiring
proc pair_relief::setup {} {
  variable pairs
  variable wired
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set pairs {}
  foreach strap [lsort -integer -index 0 -unique $straps] {
    lassign $strap x0 x1
    if {[llength $pairs] > 0 && $x0 - [lindex $pairs end 1] < $dbu / 2} {
      lset pairs end 1 $x1
    } else {
      lappend pairs $strap
    }
  }
  set wired {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set shapes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend shapes {*}[$mpin getGeometry]
        }
      }
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M2"} {
          lappend wired [$master getName]
          break
        }
      }
    }
  }
  if {![llength $pairs] || ![llength $wired]} {
    utl::error FLW 914 "Pair relief found [llength $pairs] strap pairs and [llength $wired] masters with M2 wiring."
  }
}

# The router's markers of its last route, which it keeps in the database:
# its report files keep the markers of an earlier route where a later one
# stores none, so they are cleared before each route
proc pair_relief::clear_markers {} {
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[string match "Global route*" [$category getName]]} {
      odb::dbMarkerCategory_destroy $category
    }
  }
}

# The gcells whose edges are over capacity after the last route, as
# {type x0 y0 x1 y1} in database units
proc pair_relief::overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL" || $category eq ""} {
    return {}
  }
  set cells {}
  foreach sub [$category getMarkerCategories] {
    if {![regexp {^(\S+) congestion$} [$sub getName] -> type]} {
      utl::error FLW 915 "Pair relief can't read the router's markers [$sub getName]."
    }
    foreach marker [$sub getMarkers] {
      set box [$marker getBBox]
      lappend cells [list $type [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $cells
}

# Whether a cell may move: a cell with M2 wiring, but no clock gate
proc pair_relief::movable {inst} {
  variable wired
  set master [$inst getMaster]
  set name [$master getName]
  return [expr {[string match CORE* [$master getType]] && $name in $wired \
    && ![string match ICG* $name]}]
}

# Move the cells with M2 wiring off the pairs near the given gcells, and
# return the number of pair sections blocked
proc pair_relief::relieve {cells} {
  variable pairs
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach_x [expr {round($::env(PAIR_RELIEF_REACH_X) * $dbu)}]
  set reach_y [expr {round($::env(PAIR_RELIEF_REACH_Y) * $dbu)}]

  # Blockages on the pairs next to each horizontal edge over capacity
  set boxes {}
  foreach cell $cells {
    lassign $cell type x0 y0 x1 y1
    if {$type ne "Horizontal"} {
      continue
    }
    set x0 [expr {$x0 - $reach_x}]
    set x1 [expr {$x1 + $reach_x}]
    set y0 [expr {max($y0 - $reach_y, [$core yMin])}]
    set y1 [expr {min($y1 + $reach_y, [$core yMax])}]
    foreach pair $pairs {
      lassign $pair px0 px1
      if {$px1 > $x0 && $px0 < $x1} {
        lappend boxes [list $px0 $y0 $px1 $y1]
      }
    }
  }
  if {![llength $boxes]} {
    return 0
  }

  # Hold every cell in place that is not to move
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![movable $inst]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set blockages {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend blockages [create_blockage -region [list [expr {double($x0) / $dbu}] \
      [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return [llength $boxes]
}

# Route, then relieve and route the moved cells' nets again while edges on
# pairs stay over capacity
proc pair_relief::route {route args} {
  set report {}
  set at [lsearch -exact $args -congestion_report_file]
  if {$at >= 0} {
    set report [list -congestion_report_file [lindex $args [expr {$at + 1}]]]
  }
  clear_markers
  $route {*}$args
  set rounds $::env(PAIR_RELIEF_ROUNDS)
  for {set round 1} {$round <= $rounds} {incr round} {
    set cells [overflow]
    if {![llength $cells]} {
      break
    }
    $route -start_incremental
    set blocked [relieve $cells]
    clear_markers
    $route -end_incremental {*}$report
    utl::info FLW 916 "Pair relief round $round: [llength $cells] gcells over capacity, cells with M2 wiring moved off $blocked pair sections."
    if {!$blocked} {
      break
    }
  }
  set left [llength [overflow]]
  utl::info FLW 917 "Pair relief: $left gcells over capacity after the route."
}

pair_relief::setup
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
rename global_route pair_relief::stock_global_route
proc global_route {args} {
  if {"-start_incremental" in $args} {
    return [pair_relief::stock_global_route {*}$args]
  }
  return [pair_relief::route pair_relief::stock_global_route {*}$args]
}
