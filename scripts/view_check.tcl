# Tile views against flat timing

set corner $::env(FLAT_CORNER)
set view_lib $::env(VIEW_LIB)
set pin_table $::env(VIEW_TABLE)

# Allow a view 1 ps of optimism against flat timing. The view rounds its
# tables to 0.01 ps, interpolates its constraints between slew points up to
# 80 ps apart, and loads the top's driver with a lumped pin capacitance where
# flat timing sees the tile's wire. Together these move a slack by a few
# tenths of a picosecond, and 1 ps stays far below the 8 ps hold uncertainty.
set tolerance 1.0

if {$corner eq "slow"} {
  set delay max
  set check setup
} else {
  set delay min
  set check hold
}

# Leave out the clock pin, which is compared by its insertion, and the two
# pins that the func mode holds by case analysis
set skipped_ports {clk scan_en test_mode}

# Give the worst slack of the paths through a pin, or nothing when no
# constrained path passes it
proc worst_through {pin} {
  global delay
  set worst ""
  foreach end [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# List the data pins of a tile instance, as leaf pins of the view or as
# hierarchical pins of the flat netlist
proc data_pins {tile} {
  global skipped_ports
  set pins {}
  foreach pin [get_pins $tile/*] {
    set port [string range [get_full_name $pin] [string length $tile/] end]
    if {[regsub {\[\d+\]$} $port {}] ni $skipped_ports} {
      lappend pins $pin
    }
  }
  return $pins
}

# Read the clock tree tables of the view's clk pin, as index and values
proc clock_tree_tables {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk") } $text]
  if {$start < 0} {
    error "$lib has no clk pin"
  }
  set end [string first {pin(} $text $start+1]
  set clock_pin [string range $text $start $end]
  set tables {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $clock_pin -> template values]} {
      error "$lib carries no ${kind}_clock_tree_path table on its clk pin"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "$lib has no index for $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
      error "$lib: the ${kind}_clock_tree_path table does not match its index"
    }
    dict set tables $kind [list $index $values]
  }
  return $tables
}

# Interpolate a table of one index, and extrapolate past its ends
proc lookup {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Time the top on the tile's view
set tile_view $view_lib
source [file join [file dirname [info script]] flat_design.tcl]
set view_reference $port_reference
set rise_time [sta::time_sta_ui [lindex [[get_clocks clk] waveform] 0]]
puts "view: worst $check slack through each data pin of each tile ([elapsed])"
set names {}
foreach tile $tiles {
  foreach pin [data_pins $tile] {
    set name [get_full_name $pin]
    lappend names $name
    set direction($name) [get_property $pin direction]
    set view_slack($name) [worst_through $pin]
  }
}
puts "view: [llength $names] data pins ([elapsed])"

# Add the view's own clock tree to the arrival at each tile's clock pin
set tables [clock_tree_tables $view_lib]
foreach tile $tiles {
  set pin [get_pins $tile/clk]
  set early [expr {[get_property $pin arrival_min_rise] - $rise_time}]
  set late [expr {[get_property $pin arrival_max_rise] - $rise_time}]
  set view_tree_early($tile) [lookup [dict get $tables min] [get_property $pin slew_min_rise]]
  set view_tree_late($tile) [lookup [dict get $tables max] [get_property $pin slew_max_rise]]
  set view_early($tile) [expr {$early + $view_tree_early($tile)}]
  set view_late($tile) [expr {$late + $view_tree_late($tile)}]
}

# Time the same top flat, with the tile's netlist and parasitics
set tile_view ""
source [file join [file dirname [info script]] flat_design.tcl]
if {$port_reference ne $view_reference} {
  error "the port budgets count from $view_reference on the view and from $port_reference flat, so the two timings differ in their constraints"
}
puts "flat: worst $check slack through each data pin of each tile ([elapsed])"
set flat_names {}
foreach tile $tiles {
  foreach pin [data_pins $tile] {
    set name [get_full_name $pin]
    lappend flat_names $name
    if {![info exists direction($name)]} {
      error "$name is a pin of the flat tile but not of the view"
    }
    set flat_slack($name) [worst_through $pin]
  }
}
if {[llength $flat_names] != [llength $names]} {
  error "the flat tiles have [llength $flat_names] data pins and the views [llength $names]"
}
puts "flat: [llength $flat_names] data pins ([elapsed])"

# Take the earliest and latest arrival at the registers of each tile
foreach pin [all_registers -clock_pins] {
  set tile [lindex [split [get_full_name $pin] /] 0]
  if {$tile ni $tiles} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    continue
  }
  set early [expr {$early - $rise_time}]
  set late [expr {$late - $rise_time}]
  if {![info exists flat_early($tile)] || $early < $flat_early($tile)} {
    set flat_early($tile) $early
  }
  if {![info exists flat_late($tile)] || $late > $flat_late($tile)} {
    set flat_late($tile) $late
  }
}

# Compare every pin. A pin that flat timing reaches and the view does not is
# as optimistic as a pin can be.
set table [open $pin_table w]
puts $table [format "%-40s %-6s %10s %10s %10s" pin dir "view ps" "flat ps" "view-flat"]
set compared 0
set optimistic {}
set unchecked {}
set untimed {}
set view_only {}
set largest {}
foreach name $names {
  set view $view_slack($name)
  set flat $flat_slack($name)
  if {$flat eq ""} {
    if {$view eq ""} {
      lappend untimed $name
    } else {
      lappend view_only $name
    }
    puts $table [format "%-40s %-6s %10s %10s %10s" $name $direction($name) $view - -]
    continue
  }
  if {$view eq ""} {
    lappend unchecked $name
    puts $table [format "%-40s %-6s %10s %10.2f %10s" $name $direction($name) - $flat -]
    continue
  }
  incr compared
  set difference [expr {$view - $flat}]
  puts $table [format "%-40s %-6s %10.2f %10.2f %+10.2f" $name $direction($name) $view $flat $difference]
  if {$difference > $tolerance} {
    lappend optimistic [list $difference $name]
  }
  if {$largest eq "" || $difference > [lindex $largest 0]} {
    set largest [list $difference $name $view $flat]
  }
}
close $table
puts "view-check: pin table in $pin_table"
if {!$compared} {
  error "no pin has a $check slack both on the view and flat, so nothing was compared"
}

# Report the pins and the verdict of this corner
set described(input) "$check check at the pin"
set described(output) "paths from the pin"
puts "view-check: $compared of [llength $names] data pins compared, $check at the $corner corner"
puts "view-check: [llength $untimed] untimed both ways, [llength $view_only] timed on the view only, [llength $unchecked] timed flat only"
foreach name [lrange $unchecked 0 9] {
  puts "view-check: timed flat only: $name, flat [format %.2f $flat_slack($name)] ps"
}
foreach name [lrange $untimed 0 9] {
  puts "view-check: untimed both ways: $name"
}
lassign $largest difference name view flat
puts [format "view-check: largest view minus flat %+.2f ps at %s (%s, %s), view %.2f ps, flat %.2f ps" \
  $difference $name $direction($name) $described($direction($name)) $view $flat]
set ranked [lsort -real -decreasing -index 0 $optimistic]
puts "view-check: [llength $optimistic] pins where the view is more than $tolerance ps optimistic"
foreach entry [lrange $ranked 0 19] {
  lassign $entry difference name
  puts [format "view-check: optimistic %+.2f ps at %s (%s), view %.2f ps, flat %.2f ps" \
    $difference $name $direction($name) $view_slack($name) $flat_slack($name)]
}

# Compare the view's clock insertion with the registers of each tile. The
# last two columns divide the tile's own tree, flat, by the view's table.
# They are not judged, because no path of the view reads that table.
puts [format "view-check: %-20s %10s %10s %10s %10s %7s %7s" instance "view early" "flat early" "view late" "flat late" \
  "early" "late"]
set insertion_early {}
set insertion_late {}
foreach tile $tiles {
  if {![info exists flat_early($tile)]} {
    error "no register of $tile has a clock arrival"
  }
  set early_ratio [expr {($flat_early($tile) - $view_early($tile) + $view_tree_early($tile)) / $view_tree_early($tile)}]
  set late_ratio [expr {($flat_late($tile) - $view_late($tile) + $view_tree_late($tile)) / $view_tree_late($tile)}]
  puts [format "view-check: %-20s %10.2f %10.2f %10.2f %10.2f %7.3f %7.3f" $tile \
    $view_early($tile) $flat_early($tile) $view_late($tile) $flat_late($tile) $early_ratio $late_ratio]
  set early_gap [expr {$view_early($tile) - $flat_early($tile)}]
  set late_gap [expr {$flat_late($tile) - $view_late($tile)}]
  if {$insertion_early eq "" || $early_gap > [lindex $insertion_early 0]} {
    set insertion_early [list $early_gap $tile]
  }
  if {$insertion_late eq "" || $late_gap > [lindex $insertion_late 0]} {
    set insertion_late [list $late_gap $tile]
  }
}
puts [format "view-check: the view's earliest insertion is at most %+.2f ps later than flat (%s)" {*}$insertion_early]
puts [format "view-check: the view's latest insertion is at most %+.2f ps earlier than flat (%s)" {*}$insertion_late]

figure "view against flat, $check at the $corner corner, largest view minus flat slack ([lindex $largest 1])" \
  [lindex $largest 0] $tolerance max
figure "pins timed flat and not on the view, $check at the $corner corner" [llength $unchecked] 0 max pins
finish view_check
