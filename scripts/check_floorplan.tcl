# Floorplan and scan check

set level $::env(DESIGN_NAME)
set def_file $::env(CHECK_DEF)
puts "check: $level from $def_file"

# Read the placed design
set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Print each check as it runs and count the verdicts
set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

# Print database units as microns
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

# Give the number of a metal layer
proc layer_number {name} {
  return [string range $name 1 end]
}

# Name the edge of the die nearest to a pin
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# Give the centre of a pin
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# List the ports that are no supply
proc signal_pins {} {
  global block
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend pins $bterm
    }
  }
  return $pins
}

# Tell buffers and inverters from other cells of one input and one output
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![string match *DFF* [$master getName]] \
    && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]}]
}

# Find the tile whose scan pin a net reaches through buffers and inverters
proc tile_behind {net} {
  set visited {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "dslash_tile" && [string match scan_* [[$iterm getMTerm] getName]]} {
        return $inst
      }
      if {[is_repeater [$inst getMaster]]} {
        foreach other [$inst getITerms] {
          if {![$other isSpecial]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return ""
}

# Sort the instances into macros and standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check the layers in the settings
if {$level eq "dslash_tile"} {
  set top_layer M5
  set supply_layer M5
} else {
  set top_layer M7
  set supply_layer M9
}
check "routing layers" [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer && $::env(MIN_ROUTING_LAYER) eq "M2"}] \
  "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $top_layer planned"

# Check the layers of the pins and the grid
set high {}
foreach bterm [signal_pins] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} {
        lappend high [$bterm getName]
      }
    }
  }
}
check "pin layers" [expr {[llength $high] == 0}] "[llength $high] signal pins above $top_layer [lrange $high 0 4]"

set grid_top 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set grid_top [expr {max($grid_top, [layer_number [[$sbox getTechLayer] getName]])}]
      }
    }
  }
  set pin_layers {}
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  check "supply pins" [expr {$pin_layers eq $supply_layer}] "$net_name pins on $pin_layers, $supply_layer planned"
}
check "grid layers" [expr {"M$grid_top" eq $supply_layer}] "the grid ends on M$grid_top, $supply_layer planned"

# Check the outline
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {$width / $height}]
if {$level eq "dslash_tile"} {
  check "outline" [expr {$aspect > 0.9 && $aspect < 1.1}] [format "%.3f x %.3f um, about square" $width $height]
} else {
  check "outline" [expr {$aspect > 2.5 && $aspect < 3.5}] [format "%.3f x %.3f um, %.2f to 1" $width $height $aspect]
}

# Check the utilization of the placed tile with its scan flops
if {$level eq "dslash_tile"} {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
  check "utilization" [expr {abs($utilization - 60) <= 2.5}] \
    [format "%.1f %% of the core, 60 %% planned" $utilization]
  check "outline setting" [expr {$::env(OUTLINE_UTILIZATION) == 60}] \
    "the outline is sized for $::env(OUTLINE_UTILIZATION) %"
}

# Check the pin sides
set wrong {}
if {$level eq "dslash_tile"} {
  foreach bterm [signal_pins] {
    if {[pin_side $bterm] ne "north"} {
      lappend wrong "[$bterm getName]:[pin_side $bterm]"
    }
  }
  check "pin side" [expr {[llength $wrong] == 0}] "[llength $wrong] pins off the north edge [lrange $wrong 0 4]"
  set clock_x [lindex [pin_centre [$block findBTerm clk]] 0]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  check "clock pin" [expr {abs($clock_x - $centre_x) <= $dbu}] \
    "clk at x = [um $clock_x], the centre line at [um $centre_x]"
} else {
  foreach bterm [signal_pins] {
    set name [$bterm getName]
    set side [pin_side $bterm]
    set planned west
    if {[string match res_* $name]} {
      set planned east
    }
    if {[regexp {^scan_(in|out)\[} $name]} {
      set tile [tile_behind [$bterm getNet]]
      if {$tile ne ""} {
        set planned [expr {[[$tile getBBox] yMin] > [$die yMax] / 2 ? "north" : "south"}]
      }
    }
    if {$side ne $planned} {
      lappend wrong "$name:$side"
    }
  }
  check "pin side" [expr {[llength $wrong] == 0}] "[llength $wrong] pins on the wrong edge [lrange $wrong 0 4]"
  set clock_y [lindex [pin_centre [$block findBTerm clk]] 1]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  check "clock pin" [expr {[pin_side [$block findBTerm clk]] eq "west" && abs($clock_y - $middle_y) <= $dbu}] \
    "clk at y = [um $clock_y] on the [pin_side [$block findBTerm clk]] edge, the midpoint at [um $middle_y]"
}

# Check the tiles and banks
if {$level eq "dslash_top"} {
  set tiles {}
  set banks {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      dslash_tile { lappend tiles $inst }
      fakeram_256x64 { lappend banks $inst }
    }
  }
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

  # Check rows and columns
  set columns [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] xMin}]]
  set misplaced {}
  set lower {}
  set upper {}
  foreach tile $tiles {
    regexp {tile\\?\[([0-9]+)\\?\]} [$tile getName] -> k
    set box [$tile getBBox]
    set column [lsearch $columns [$box xMin]]
    set is_lower [expr {[$box yMax] < $centre_y}]
    set orient [$tile getOrient]
    if {$is_lower} {
      lappend lower $tile
      set planned R0
    } else {
      lappend upper $tile
      set planned MX
    }
    if {$column != $k / 2 || $is_lower != ($k % 2 == 0)} {
      lappend misplaced "tile $k in column $column"
    }
    if {$orient ne $planned} {
      lappend misplaced "tile $k $orient"
    }
  }
  check "tile rows" [expr {[llength $columns] * 2 == [llength $tiles] && [llength $lower] == [llength $upper]}] \
    "[llength $tiles] tiles in [llength $columns] columns"
  check "macro orientation" [expr {[llength $misplaced] == 0}] \
    "tiles: lower row R0, upper row MX, tile k in column k/2 [lrange $misplaced 0 4]"

  # Check the channels between the tiles of a row
  set widest 0
  foreach row [list $lower $upper] {
    set edges [lsort -integer -index 0 [lmap tile $row {list [[$tile getBBox] xMin] [[$tile getBBox] xMax]}]]
    for {set i 1} {$i < [llength $edges]} {incr i} {
      set gap [expr {[lindex $edges $i 0] - [lindex $edges $i-1 1]}]
      set widest [expr {max($widest, $gap)}]
    }
  }
  check "channels" [expr {$widest >= 0 && $widest <= 10 * $dbu}] "widest channel [um $widest] um, 10 um at most"

  # Check the spine height
  set spine_bottom [tcl::mathfunc::max {*}[lmap tile $lower {[$tile getBBox] yMax}]]
  set spine_top [tcl::mathfunc::min {*}[lmap tile $upper {[$tile getBBox] yMin}]]
  set spine [expr {$spine_top - $spine_bottom}]
  check "spine" [expr {$spine >= 50 * $dbu && $spine <= 70 * $dbu}] "the spine is [um $spine] um tall, about 60 planned"

  # Check that the banks stand upright, in back-to-back pairs over the
  # middle four columns, each with its pins on the outer edge of the pair
  set faults {}
  set banks [lsort -integer -index 0 [lmap bank $banks {list [[$bank getBBox] xMin] $bank}]]
  set banks [lmap pair $banks {lindex $pair 1}]
  set first_column [expr {([llength $columns] - 4) / 2}]
  set pair_index 0
  foreach {left right} $banks {
    foreach bank [list $left $right] side {west east} {
      set box [$bank getBBox]
      if {[$box getDY] <= [$box getDX]} {
        lappend faults "[$bank getName] lies on its side ([$bank getOrient])"
      }
      if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
        lappend faults "[$bank getName] leaves the spine"
      }
      set pin_x {}
      foreach iterm [$bank getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin_box [$iterm getBBox]
        lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
      set mean_x [expr {([tcl::mathop::+ {*}$pin_x]) / double([llength $pin_x])}]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {($side eq "west") != ($mean_x < $centre_x)} {
        lappend faults "[$bank getName] turns its pins away from the $side ([$bank getOrient])"
      }
    }
    if {[[$left getBBox] xMax] != [[$right getBBox] xMin]} {
      lappend faults "[$left getName] and [$right getName] are not back to back"
    }
    set pair_centre [[$left getBBox] xMax]
    set column [expr {$first_column + $pair_index}]
    set column_x [lindex $columns $column]
    set tile_width [[[lindex $tiles 0] getBBox] getDX]
    if {$pair_centre < $column_x || $pair_centre > $column_x + $tile_width} {
      lappend faults "pair $pair_index is not over column $column"
    }
    incr pair_index
  }
  check "macro orientation" [expr {[llength $banks] == 8 && [llength $faults] == 0}] \
    "[llength $banks] banks upright in pairs, pins facing out [lrange $faults 0 3]"

  # Check the keep-outs around the macros
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  set boxes [lmap inst $macros {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  }]
  set intruders {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    foreach keep_out $boxes {
      lassign $keep_out x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  check "keep-outs" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $::env(MACRO_ROWS_HALO_X) um of a macro [lrange $intruders 0 3]"
}

# Check that the clock gates stay in
set gates [llength [lsearch -all -glob [lmap inst $cells {[$inst getMaster] getName}] ICG*]]
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set synthesized [regexp -all {\mICGx[0-9A-Za-z]+_ASAP7} [read $netlist]]
close $netlist
check "clock gates" [expr {$gates == $synthesized}] "$gates clock gates placed, $synthesized synthesized"

# Scan chains

# Follow a net through buffers and inverters to the scan inputs and scan
# outputs that it reaches
proc scan_reach {net} {
  set reached {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend reached [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend reached [list flop $inst]
    } elseif {[is_repeater $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend reached {*}[scan_reach [$out getNet]]
        }
      }
    }
  }
  return $reached
}

# Count the scan flops and the plain flops left over. Flops with an
# asynchronous clear have no scan twin and stay off the chains.
set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $name] && ![string match DFFASR* $name]} {
    lappend plain_flops [$inst getName]
  }
}
check "scan flops" [expr {[llength $plain_flops] == 0}] \
  "[dict size $scan_flops] scan flops, [llength $plain_flops] flops left without scan [lrange $plain_flops 0 3]"

# Find the chain ports, the highest bits of scan_in
set width 0
foreach bterm [signal_pins] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    set width [expr {max($width, $bit + 1)}]
  }
}
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)
if {$level eq "dslash_tile"} {
  check "scan settings" [expr {$chains == 4 && $limit <= 1500}] "$chains chains of at most $limit flops"
} else {
  check "scan settings" [expr {$chains == 4}] "$chains chains of the top's own flops"
}

# Trace each chain from its scan input to its scan output
set on_chains 0
for {set bit [expr {$width - $chains}]} {$bit < $width} {incr bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set end ""
  set fault ""
  while {$fault eq "" && $end eq ""} {
    if {$net eq "NULL"} {
      set fault "an open net after $length flops"
      break
    }
    set reached [scan_reach $net]
    if {[llength $reached] != 1} {
      set fault "[llength $reached] next elements after $length flops"
      break
    }
    lassign [lindex $reached 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      set fault "$name twice or not a scan flop"
      break
    }
    dict set scan_flops $name 1
    incr length
    incr on_chains
    set net [[$object findITerm QN] getNet]
  }
  if {$fault eq "" && $end ne "scan_out\[$bit\]"} {
    set fault "it ends on $end"
  }
  check "scan chain $bit" [expr {$fault eq "" && $length > 0 && $length <= $limit}] \
    "$length flops from scan_in\[$bit\] to $end $fault"
}
set missed [dict size [dict filter $scan_flops value 0]]
check "scan coverage" [expr {$missed == 0}] "$on_chains of [dict size $scan_flops] scan flops on the chains"

# Check that scan_en drives a buffer tree
set enable [[$block findBTerm scan_en] getNet]
set direct [llength [$enable getITerms]]
check "scan enable" [expr {$direct <= 64}] "scan_en drives $direct pins directly, a buffer tree planned"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
