# Power stacks where the spine's nets cross the bank pairs

# The nets that cross a bank pair pass over the banks on M6 or through the
# strips between the pair and the tile rows. Over the banks, the M6 pad of
# every M5 to M8 stack of the bank grid closes the M6 tracks of its row
# across the whole pair, so each M8 row of stacks took a fifth of the
# layer. In the strips, the outermost strap column of each side carried the
# most nets, and the top's global route overflowed there and over the
# banks at the pairs' edges. Take out every other row of stacks over the
# banks, except near the spine's center line, where the clock distribution
# runs, and take the outermost strap column with its stacks out of each
# strip. The rails in a strip stay fed from the next column and from the
# straps beside the pair, 11.5 um apart at most.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_pitch [expr {round($::env(BANK_STACK_ROW_PITCH) * $dbu)}]
set keep [expr {round($::env(BANK_STACK_KEEP) * $dbu)}]

# Find the banks, and the strips between each pair and the tile rows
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
    utl::error FLW 988 "No tile row below or above the bank pair at x [expr {$x0 / double($dbu)}] um."
  }
  lappend strips [list $x0 $below $x1 $y0] [list $x0 $y1 $x1 $above]
}
set spine_y [expr {([lindex $strips 0 3] + [lindex $strips 1 1]) / 2}]

proc box_holds {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

proc shape_layers {sbox} {
  if {![$sbox isVia]} {
    return [[$sbox getTechLayer] getName]
  }
  set names {}
  foreach box [$sbox getViaBoxes] {
    lappend names [[$box getTechLayer] getName]
  }
  return $names
}

set removed {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # List the strap columns that lie wholly in each strip
  set columns [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      foreach strip $strips {
        if {[box_holds $strip $x [expr {[$sbox yMin] + 1}]] && [box_holds $strip $x [expr {[$sbox yMax] - 1}]]} {
          dict lappend columns $strip $x
        }
      }
    }
  }
  set outer {}
  dict for {strip xs} $columns {
    set xs [lsort -integer -unique $xs]
    lappend outer [list $strip [lindex $xs 0]] [list $strip [lindex $xs end]]
  }

  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set names [shape_layers $sbox]
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]

      # Outermost strap column of each strip, its rail stacks and its stacks
      # to M8; the rails and the mesh stay
      if {[llength [lsearch -all -inline -regexp $names {^(M[3-7]|V[2-6])$}]]} {
        foreach column $outer {
          lassign $column strip column_x
          if {abs($x - $column_x) < $dbu / 5 && [box_holds $strip $x $y]} {
            lappend removed $sbox
            break
          }
        }
      }

      # Every other row of the bank grid's stacks from M5 to M8, by the
      # rows of each net counted from the spine's center line
      if {![llength [lsearch -all -inline -regexp $names {^(M6|M7|V5|V6|V7)$}]]} {
        continue
      }
      if {[lsearch -exact $names M8] >= 0 && [lsearch -exact $names V7] < 0} {
        continue
      }
      if {abs($y - $spine_y) < $keep} {
        continue
      }
      foreach bank $banks {
        if {[box_holds $bank $x $y]} {
          if {abs(int(round(double($y - $spine_y) / $row_pitch))) % 2 == 1} {
            lappend removed $sbox
          }
          break
        }
      }
    }
  }
}
set removed [lsort -unique $removed]
foreach sbox $removed {
  odb::dbSBox_destroy $sbox
}
utl::info FLW 987 "Took [llength $removed] strap and stack shapes out of [llength $strips] strips and off [llength $banks] banks."
