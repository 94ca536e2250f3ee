# Scan insertion

# Name the scan twin of a flop master, or return "" for other cells. The
# flops with an asynchronous clear, which the reset synchronizer and the port
# flags use, have no twin and so stay off the chains.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> rest]} {
    return SDFH$rest
  }
  if {[regexp {^DFFLQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> rest]} {
    return SDFL$rest
  }
  return ""
}

# Tell scan flops by their master
proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+$} $master_name]
}

# Find the net of a port, or make one for a port that nothing uses yet
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find the net on an output pin, or make one for an open output
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Replace a flop by a new instance of the scan master under the same name,
# because the masters differ in pin count and cannot simply be swapped
proc scan_replace {block inst master} {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  return $flop
}

# Swap every plain flop for its scan twin and tie its enable to scan_en
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      utl::error FLW 902 "The library has no $twin."
    }
    set flop [scan_replace $block $inst $master]
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  utl::info FLW 903 "Scan swap: $swapped flops swapped."
}

# Order one group of flops as a U that starts and ends at the port edge.
# Each flop is {inst u v}, u along the edge and v away from it.
proc scan_order_u {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set out [scan_order_snake [lrange $flops 0 [expr {$half - 1}]]]
  set back [scan_order_snake [lrange $flops $half end]]
  return [concat $out [lreverse $back]]
}

# Walk away from the edge in bands of one micron, reversing direction
# along the edge in every other band
proc scan_order_snake {flops} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 2])}] $flop
  }
  set order {}
  set forward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $band]]
    if {!$forward} {
      set row [lreverse $row]
    }
    set order [concat $order $row]
    set forward [expr {!$forward}]
  }
  return $order
}

# Stitch the scan flops into chains by location on the highest bits of
# scan_in and scan_out. Chains are cut side by side along the edge that
# holds the scan ports, so each runs out from its ports and back.
proc scan_stitch {chains limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Find the chain ports
  set width 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      set width [expr {max($width, $bit + 1)}]
    }
  }
  if {$width < $chains} {
    utl::error FLW 904 "scan_in has $width bits, $chains chains asked for."
  }
  set first [expr {$width - $chains}]

  # Choose the axes from the side that holds the first scan input
  set bbox [[lindex [[$block findBTerm "scan_in\[$first\]"] getBPins] 0] getBBox]
  set px [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set py [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  set distances [list \
    west [expr {$px - [$die xMin]}] east [expr {[$die xMax] - $px}] \
    south [expr {$py - [$die yMin]}] north [expr {[$die yMax] - $py}]]
  set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  utl::info FLW 905 "Scan ports are on the $side edge."

  # Collect placed scan flops in edge coordinates
  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    switch $side {
      north { lappend flops [list $inst $x [expr {[$die yMax] / double($dbu) - $y}]] }
      south { lappend flops [list $inst $x $y] }
      west { lappend flops [list $inst $y $x] }
      east { lappend flops [list $inst $y [expr {[$die xMax] / double($dbu) - $x}]] }
    }
  }

  # Stitch an overlong chain anyway and leave the verdict to the floorplan
  # check, so that placement and timing can go on
  set count [llength $flops]
  if {$count > $chains * $limit} {
    utl::warn FLW 906 "$count scan flops do not fit $chains chains of $limit."
  }

  # Order the ports along the edge like the groups
  set ports {}
  for {set bit $first} {$bit < $width} {incr bit} {
    set box [[lindex [[$block findBTerm "scan_in\[$bit\]"] getBPins] 0] getBBox]
    if {$side in {north south}} {
      lappend ports [list $bit [$box xMin]]
    } else {
      lappend ports [list $bit [$box yMin]]
    }
  }
  set ports [lsort -integer -index 1 $ports]

  # Cut equal groups along the edge and link each one
  set flops [lsort -real -index 1 $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set lo [expr {$chain * $count / $chains}]
    set hi [expr {($chain + 1) * $count / $chains - 1}]
    set bit [lindex $ports $chain 0]
    set net [port_net $block "scan_in\[$bit\]"]
    set order [scan_order_u [lrange $flops $lo $hi]]
    foreach flop $order {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set net [output_net $block $inst QN]
    }
    scan_connect_output $block "scan_out\[$bit\]" [scan_buffer_output $block $bit $net]
    utl::info FLW 907 "Scan chain $bit: [llength $order] flops."
  }
}

# Drive a scan output through a buffer beside its port
# The port buffers go in before the chains exist, so the end of each chain
# would otherwise drive its port straight from the last flop.
proc scan_buffer_output {block bit net} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$bit"]
  set output [odb::dbNet_create $block "scan_out_buffered_$bit"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output

  set box [[lindex [[$block findBTerm "scan_out\[$bit\]"] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Move a scan output from its tie cell onto the end of its chain
proc scan_connect_output {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan_remove_ties $old
  }
  $bterm connect $net
}

# Remove the tie cells of a net, and the net, once nothing else uses them
proc scan_remove_ties {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        lappend ties $inst
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $ties {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
