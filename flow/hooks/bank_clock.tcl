# Bank clock pins

# The tree builder would put the banks on a macro tree of their own, clocked
# well ahead of the registers around them. Their clock pins are therefore
# taken off the clock before the tree is built and joined afterwards at the
# level of the leaves of the nearest registers, so that they are balanced to
# the registers as the registers are to the tile registers.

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

# Tell whether a net is the clock port's net, or lies behind buffers alone
# on it, so that the banks stay off the gated branches. Inverters count in
# pairs only.
proc on_free_clock {net} {
  set inverted 0
  for {set level 0} {$level < 64} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted % 2 == 0}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set name [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $name]} {
    } elseif {[string match *INV* $name]} {
      incr inverted
    } else {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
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
    if {![on_free_clock $net]} {
      continue
    }
    set box [$inst getBBox]
    lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 943 "No register clock pin on a buffered leaf net."
  }

  # Give each bank a clock buffer of its own beside its clock pin, fed from
  # the net that feeds the leaf buffer of the nearest register. The bank's
  # pin then sees the arrival of a leaf, without loading that leaf's
  # registers with its 25 fF.
  set db [ord::get_db]
  set master [$db findMaster BUFx12_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 946 "No clock buffer cell for the banks."
  }
  set index 0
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
    set leaf_buffer [[$best getFirstOutput] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    if {$feed eq "NULL"} {
      utl::error FLW 947 "Leaf buffer [$leaf_buffer getName] has no input net."
    }

    set buffer [odb::dbInst_create $block $master bank_clock_buffer_$index]
    set net [odb::dbNet_create $block bank_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    utl::info FLW 945 [format "Bank %s clocked by %s from %s, beside leaf %s." [$bank getName] \
      [$buffer getName] [$feed getName] [$leaf_buffer getName]]
    incr index
  }
  global_connect
}
