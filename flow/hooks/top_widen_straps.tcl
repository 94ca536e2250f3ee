# Wider mesh over the banks

# Double the M9 straps over each bank pair, because the banks draw about four
# times the current density of the tiles through a small patch. The M8 straps
# stand 1.1 um apart, too close for wider ones, and come twice as often.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# Take the banks two by two from the west, as they stand in pairs
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set banks [lsort -integer -index 0 $banks]
set pairs {}
foreach {left right} $banks {
  lappend pairs [list [expr {[lindex $left 0] - $halo}] [expr {min([lindex $left 1], [lindex $right 1]) - $halo}] \
    [expr {[lindex $right 2] + $halo}] [expr {max([lindex $left 3], [lindex $right 3]) + $halo}]]
}

# Add a strap of up to twice the width over each pair, centred on the old
# one, within the layer's largest width.
proc strap_growth {layer width} {
  set grow [expr {$width / 2}]
  if {[$layer hasMaxWidth]} {
    set grow [expr {min($grow, ([$layer getMaxWidth] - $width) / 2)}]
  }
  return $grow
}

set added 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {[$sbox isVia] || [$layer getName] ne "M9"} {
        continue
      }
      set x1 [$sbox xMin]
      set y1 [$sbox yMin]
      set x2 [$sbox xMax]
      set y2 [$sbox yMax]
      foreach pair $pairs {
        lassign $pair px1 py1 px2 py2
        if {$x2 <= $px1 || $x1 >= $px2 || $y2 <= $py1 || $y1 >= $py2} {
          continue
        }
        set grow [strap_growth $layer [expr {$x2 - $x1}]]
        odb::dbSBox_create $swire $layer [expr {$x1 - $grow}] [expr {max($y1, $py1)}] \
          [expr {$x2 + $grow}] [expr {min($y2, $py2)}] STRIPE
        incr added
      }
    }
  }
}
utl::info FLW 940 "Widened $added M9 strap pieces over [llength $pairs] bank pairs."

# Thin the stacks where the spine's nets cross the bank pairs
source $::env(HOOKS_DIR)/bank_crossings.tcl
