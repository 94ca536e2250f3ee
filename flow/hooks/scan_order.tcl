# Scan chains ordered by leaf clock net

source $::env(HOOKS_DIR)/scan.tcl

# Find the scan flop or chain end that a chain link reaches from a net,
# through the buffers and inverters that repair may have put on it
proc scan_link_next {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list end $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $master]} {
        return [list flop $inst]
      }
      if {[string match scan_out_buffer_* [$inst getName]]} {
        return [list end $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return {}
}

# Remove a buffer or inverter that drives nothing any more, and those
# before it that then drive nothing either
proc scan_sweep_dead {inst} {
  while {$inst ne "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    if {$input eq "NULL"} {
      return
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
  }
}

# Order each chain's flops by the leaf clock net that they hang on, once the
# tree stands, keeping the order of the first flop of each leaf. Two flops
# on one leaf net differ in clock arrival by that net's wire only; a pair on
# two leaves carries the on-chip variation of both branches, which made most
# of the top's hold buffers on scan inputs. Each link is then wired straight
# from the flop's output, off the buffers that repair put on the net.
proc scan_order_by_leaf {} {
  set block [ord::get_db_block]
  set total_before 0
  set total_after 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    # Only the chains that scan_stitch made end on an output buffer
    set output_buffer [$block findInst scan_out_buffer_$bit]
    set start [$bterm getNet]
    if {$output_buffer eq "NULL" || $start eq "NULL"} {
      continue
    }
    # Walk the chain as stitched
    set order {}
    set net $start
    set end {}
    while {1} {
      set next [scan_link_next $net]
      if {[llength $next] == 0} {
        utl::error FLW 994 "Scan chain $bit ends without reaching scan_out after [llength $order] flops."
      }
      lassign $next kind object
      if {$kind eq "end"} {
        break
      }
      if {[llength $order] > 100000} {
        utl::error FLW 994 "Scan chain $bit does not end."
      }
      lappend order $object
      set net [[$object findITerm QN] getNet]
    }
    if {[llength $order] == 0} {
      continue
    }
    # Group the flops by leaf. The leaves follow one another in the order
    # of their first flops in the chain as stitched, and each leaf's flops
    # are walked from the one nearest the previous flop on to the nearest
    # one left.
    set members [dict create]
    set same_before 0
    set previous ""
    foreach flop $order {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$leaf eq $previous} {
        incr same_before
      }
      set previous $leaf
      dict lappend members $leaf $flop
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set at [list [$box xMin] [$box yMin]]
    set keyed {}
    dict for {leaf flops} $members {
      set left [dict get $members $leaf]
      while {[llength $left] > 0} {
        set best 0
        set best_distance {}
        set position 0
        foreach flop $left {
          lassign [$flop getLocation] x y
          set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $position
            set best_distance $distance
          }
          incr position
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        set at [$flop getLocation]
        lappend keyed [list 0 0 $flop $leaf]
      }
    }
    # Rewire every link straight from the previous flop's output
    set net $start
    set same_after 0
    set previous ""
    foreach item $keyed {
      set flop [lindex $item 2]
      if {[lindex $item 3] eq $previous} {
        incr same_after
      }
      set previous [lindex $item 3]
      set si [$flop findITerm SI]
      set old [$si getNet]
      if {$old ne $net} {
        $si disconnect
        $si connect $net
        if {$old ne "NULL" && [$old getFirstOutput] ne "NULL"} {
          scan_sweep_dead [[$old getFirstOutput] getInst]
        }
      }
      set net [[$flop findITerm QN] getNet]
    }
    set input [$output_buffer findITerm A]
    set old [$input getNet]
    if {$old ne $net} {
      $input disconnect
      $input connect $net
      if {$old ne "NULL" && [$old getFirstOutput] ne "NULL"} {
        scan_sweep_dead [[$old getFirstOutput] getInst]
      }
    }
    utl::info FLW 995 "Scan chain $bit: [llength $order] flops, links within one leaf from $same_before to $same_after over [dict size $members] leaves."
    incr total_before $same_before
    incr total_after $same_after
  }
  return [list $total_before $total_after]
}
