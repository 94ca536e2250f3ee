# Strips kept free of cells

# The strips between each bank pair and the tile rows carry the spine's
# buses past the pair, and the tile pins under the pair. Their soft
# blockages kept the placer out, but timing repair legalized about 1,900
# buffers into them, whose chains took the strips' horizontal tracks and left
# the global route over capacity there. Each soft blockage is therefore
# doubled by hard ones, row by row between the fixed tap and end cells, which
# a hard blockage may not cover.
set block [ord::get_db_block]
set strips {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend strips [$blockage getBBox]
  }
}
if {[llength $strips] == 0} {
  utl::error FLW 991 "No strip blockage found."
}

# List the fixed cells other than macros
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![$inst isBlock]} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Block each row's stretch of a strip between fixed cells
set count 0
foreach strip $strips {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$strip yMin] || [$box yMax] > [$strip yMax]} {
      continue
    }
    set x0 [expr {max([$strip xMin], [$box xMin])}]
    set x1 [expr {min([$strip xMax], [$box xMax])}]
    if {$x1 <= $x0} {
      continue
    }
    set cuts {}
    foreach cell $fixed {
      lassign $cell cx0 cy0 cx1 cy1
      if {$cy0 < [$box yMax] && $cy1 > [$box yMin] && $cx1 > $x0 && $cx0 < $x1} {
        lappend cuts [list $cx0 $cx1]
      }
    }
    set at $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $at} {
        odb::dbBlockage_create $block $at [$box yMin] $cx0 [$box yMax]
        incr count
      }
      set at [expr {max($at, $cx1)}]
    }
    if {$x1 > $at} {
      odb::dbBlockage_create $block $at [$box yMin] $x1 [$box yMax]
      incr count
    }
  }
}
utl::info FLW 992 "Blocked [llength $strips] strips with $count row stretches."
