# Take the spine's M5 straps out of the strips under each bank pair

# The tile pins under a bank pair leave the pair through the strips between
# it and the tile rows, and over it on M6. In the strips each spine strap
# pair stacks vias from the M2 rails up to the M8 mesh, which takes M4 and M6
# tracks from that column, and the global route of the top overflowed at the
# outermost strap column of the pairs, where the most pin nets pass. The
# rows in the strips hold only repair buffers, and their rails stay fed from
# the straps beside the pair. The rails and the mesh above stay.
set block [ord::get_db_block]

# Each pair's span in x, and the strips between it and the tile rows above
# and below it
set banks {}
set tile_tops {}
set tile_bottoms {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dslash_tile {
      lappend tile_tops [$box yMax]
      lappend tile_bottoms [$box yMin]
    }
  }
}
set banks [lsort -integer -index 0 $banks]
set strips {}
foreach {left right} $banks {
  set x0 [lindex $left 0]
  set x1 [lindex $right 2]
  set y0 [expr {min([lindex $left 1], [lindex $right 1])}]
  set y1 [expr {max([lindex $left 3], [lindex $right 3])}]
  set below [lindex [lsort -integer [lmap y $tile_tops {expr {$y <= $y0 ? $y : [continue]}}]] end]
  set above [lindex [lsort -integer [lmap y $tile_bottoms {expr {$y >= $y1 ? $y : [continue]}}]] 0]
  if {$below eq "" || $above eq ""} {
    utl::error FLW 988 "No tile row below or above the bank pair at x [expr {$x0 / 1000.0}] um."
  }
  lappend strips [list $x0 $below $x1 $y0] [list $x0 $y1 $x1 $above]
}

proc strip_holds {strips x y} {
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Which layers a shape touches: rails (M1, M2) and the mesh (M8, M9) stay
proc strip_layers {sbox} {
  set names {}
  if {[$sbox isVia]} {
    foreach box [$sbox getViaBoxes] {
      lappend names [[$box getTechLayer] getName]
    }
  } else {
    lappend names [[$sbox getTechLayer] getName]
  }
  return $names
}

set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      set names [strip_layers $sbox]
      if {![llength [lsearch -all -inline -regexp $names {^(M[3-7]|V[2-6])$}]]} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {![strip_holds $strips $x $y]} {
        continue
      }
      # A strap that runs on past the strip is not the strip's
      if {![$sbox isVia] && ![strip_holds $strips $x [$sbox yMin]] && ![strip_holds $strips $x [$sbox yMax]]} {
        continue
      }
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
utl::info FLW 987 "Took $removed strap and via shapes out of the strips in [llength $strips] strips beside the bank pairs."
