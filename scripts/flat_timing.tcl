# Flat timing of the top

source [file join [file dirname [info script]] flat_design.tcl]
set loop_pattern $::env(FLAT_LOOP)

# Sort the registers into those of each tile and those of the top
set tile_registers [dict create]
set top_registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set tile [lindex [split $name /] 0]
  if {$tile in $tiles} {
    dict lappend tile_registers $tile $cell
  } else {
    lappend top_registers $cell
  }
}
set tile_count 0
dict for {tile cells} $tile_registers {
  incr tile_count [llength $cells]
}
puts "flat: $tile_count tile registers, [llength $top_registers] top registers"

# Give the worst slack of the paths that find_timing_paths is asked for,
# over every path group, with its start and end
proc worst_path {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# Pick the data inputs of the loop registers of a tile. Their scan inputs
# are left out, since they are no part of the loop, and the whole top's hold
# covers them.
proc loop_inputs {tile} {
  global loop_pattern tile_registers
  foreach cell [get_cells -quiet $tile/$loop_pattern] {
    set matched([get_full_name $cell]) 1
  }
  set registers {}
  foreach cell [dict get $tile_registers $tile] {
    if {[info exists matched([get_full_name $cell])]} {
      lappend registers $cell
    }
  }
  set inputs [get_pins -quiet -of_objects $registers -filter "name == D"]
  if {![llength $registers] || [llength $inputs] != [llength $registers]} {
    error "$tile has [llength $registers] registers that match $loop_pattern and [llength $inputs] D pins on them"
  }
  return [list $registers $inputs]
}

# Time the accumulator loop in every tile instance, setup at the slow corner
# and hold at the fast one
if {$corner eq "slow"} {
  set delay max
  set check setup
} else {
  set delay min
  set check hold
}
puts "flat: accumulator loop, $check, registers $loop_pattern"
puts [format "flat: %-20s %9s %10s  %s" instance registers "slack ps" "worst path"]
set worst_loop {}
foreach tile $tiles {
  lassign [loop_inputs $tile] registers inputs
  set path [worst_path -from $registers -to $inputs -path_delay $delay]
  if {![llength $path]} {
    error "no $check path from the loop registers of $tile back to them"
  }
  lassign $path slack from to
  puts [format "flat: %-20s %9d %10.2f  %s -> %s" $tile [llength $registers] $slack \
    [string range $from [string length $tile/] end] [string range $to [string length $tile/] end]]
  if {$worst_loop eq "" || $slack < [lindex $worst_loop 0]} {
    set worst_loop [list $slack $tile]
  }
}
figure "accumulator loop $check, worst of [llength $tiles] instances ([lindex $worst_loop 1])" \
  [lindex $worst_loop 0] 0 min

# Time the whole top
puts "flat: whole top ([elapsed])"
foreach {check delay} {setup max hold min} {
  set path [worst_path -path_delay $delay]
  if {![llength $path]} {
    error "no $check path in the top"
  }
  lassign $path slack start end
  puts "flat: worst $check path $start -> $end"
  report_tns -$delay
  figure "worst $check slack of the top" $slack 0 min
}

# Time hold between the spine and the tiles at the fast corner, where it
# is tightest
if {$corner eq "fast"} {
  set all_tile_registers [concat {*}[dict values $tile_registers]]
  puts "flat: hold between the spine and the tiles ([elapsed])"
  foreach {direction from to} [list "spine to tile" $top_registers $all_tile_registers \
                                    "tile to spine" $all_tile_registers $top_registers] {
    set path [worst_path -from $from -to $to -path_delay min]
    if {![llength $path]} {
      error "no hold path $direction"
    }
    lassign $path slack start end
    puts "flat: $direction: $start -> $end"
    figure "$direction hold" $slack 0 min
  }
}
puts "flat: timing done ([elapsed])"

# Measure the clock in the same session
if {$::env(FLAT_CLOCK)} {
  source [file join [file dirname [info script]] clock_figures.tcl]
} else {
  finish flat_timing
}
