# Bank clock pins

# The tree builder would put the banks on a macro tree of their own, clocked
# well ahead of the registers around them. Their clock pins are therefore
# taken off the clock before the tree is built and joined afterwards to the
# leaf net of the nearest register, so that they are balanced to the
# registers as the registers are to the tile registers.

proc bank_instances {block} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend banks $inst
    }
  }
  if {[llength $banks] == 0} {
    utl::error FLW 940 "No bank found."
  }
  return $banks
}

proc bank_clock_detach {} {
  set block [ord::get_db_block]
  foreach bank [bank_instances $block] {
    set iterm [$bank findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 941 "Bank [$bank getName] has no connected clock pin."
    }
    $iterm disconnect
  }
  utl::info FLW 942 "Took the clock pins of [llength [bank_instances $block]] banks off the tree."
}

proc bank_clock_attach {} {
  set block [ord::get_db_block]

  # List the register clock pins on leaf nets of the built tree
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_master [[$driver getInst] getMaster]
    if {![string match BUF* [$driver_master getName]] && ![string match CKINV* [$driver_master getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 943 "No register clock pin on a buffered leaf net."
  }

  # Join each bank's clock pin to the leaf net of the nearest register
  foreach bank [bank_instances $block] {
    set iterm [$bank findITerm clk]
    if {[$iterm getNet] ne "NULL"} {
      utl::error FLW 944 "Bank [$bank getName] already has a clock net."
    }
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance {}
    foreach leaf $leaves {
      lassign $leaf x y net
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    $iterm connect $best
    utl::info FLW 945 [format "Bank %s clocked from %s, %.1f um away." [$bank getName] [$best getName] \
      [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
}
