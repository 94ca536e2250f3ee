# Flat design of the top at one corner

# A caller may set tile_view to a Liberty file of the tile, which then
# stands in for its netlist and parasitics. The view check reads the top
# both ways in one session, the view first, and the second link replaces the
# first netlist and its constraints.
if {![info exists tile_view]} {
  set tile_view ""
}
set stage [expr {$tile_view eq "" ? "flat" : "view"}]
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
if {![info exists started]} {
  set started [clock milliseconds]
}
puts "$stage: dslash_top at the $corner corner"
puts "$stage: top $top_netlist"
puts "$stage:     $top_spef"
if {$stage eq "flat"} {
  puts "$stage: tile $tile_netlist"
  puts "$stage:     $tile_spef"
} else {
  puts "$stage: tile $tile_view"
}

# Print a figure with its verdict, and count the verdicts
set passed 0
set failed 0
proc figure {name value limit bound {unit ps}} {
  if {$bound eq "max"} {
    set ok [expr {$value <= $limit}]
    set rule "at most"
  } else {
    set ok [expr {$value >= $limit}]
    set rule "at least"
  }
  if {$ok} {
    set verdict PASS
    incr ::passed
  } else {
    set verdict FAIL
    incr ::failed
  }
  puts [format "%s %s: %.1f %s, limit %s %g %s" $verdict $name $value $unit $rule $limit $unit]
}

# Print the time since the start of the session
proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# End the session with the count of verdicts
proc finish {script} {
  puts "$script: $::passed passed, $::failed failed, [elapsed] in all"
  exit [expr {$::failed > 0}]
}

# Read the libraries of this corner only, each once a session
foreach lib [concat $::env(FLAT_LIBS) $tile_view] {
  if {![info exists libraries_read($lib)]} {
    read_liberty $lib
    set libraries_read($lib) 1
  }
}

# Link the top with the tile as a module of the netlist, not as a macro,
# unless the view is asked for. The module takes precedence over a view read
# earlier in the session.
read_verilog $top_netlist
if {$stage eq "flat"} {
  read_verilog $tile_netlist
}
link_design dslash_top
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dslash_tile" *] { get_full_name $cell }]]
puts "$stage: linked [llength $tiles] tile instances ([elapsed])"
if {[llength $tiles] != $::env(FLAT_TILES)} {
  error "the top holds [llength $tiles] tile instances, $::env(FLAT_TILES) expected"
}
foreach tile $tiles {
  set boxed [expr {[get_cells -quiet $tile/*] eq ""}]
  if {$stage eq "flat" && $boxed} {
    error "$tile has no cells, so the tile was linked as a box and not from $tile_netlist"
  }
  if {$stage eq "view" && (!$boxed || [get_property [get_cells $tile] liberty_cell] eq "")} {
    error "$tile was not linked to the view in $tile_view"
  }
}

# Read the parasitics of the top and, when flat, of each tile instance
read_spef $top_spef
if {$stage eq "flat"} {
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}
puts "$stage: parasitics read ([elapsed])"

# Check that every driver with a load has parasitics. Unconnected outputs,
# such as an unused carry of an adder, and tie cells, whose constant needs
# no wire, are left without.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unread line of the parasitics report: $line"
  }
  set port [get_property $pin liberty_port]
  if {$port ne "" && [get_property $port function] in {0 1}} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    lappend missing $name
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of partially annotated drivers in the parasitics report"
}
puts "$stage: [llength $missing] loaded drivers without parasitics, $partial partially annotated"
if {[llength $missing] || $partial} {
  puts "$stage: first of them: [lrange $missing 0 9]"
  error "parasitics are missing, so the timing would not be that of the layout"
}

# Cut the clock off at each tile's clock pin while the constraints are read.
# Sign-off reads each tile as its timing view, so the mean arrival that the
# port budgets count from is taken over the top's own registers only. Read
# flat, the tile registers would pull that mean about 30 ps later. The view
# is a macro, which the mean leaves out by itself.
set tile_clock_loads {}
if {$stage eq "flat"} {
  foreach tile $tiles {
    set inside {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/clk] -filter "direction == input"] {
      if {[string first $tile/ [get_full_name $pin]] == 0} {
        lappend inside $pin
      }
    }
    if {![llength $inside]} {
      error "no cell of $tile hangs on its clock pin, so the tile registers can't be kept out of the port budgets"
    }
    lappend tile_clock_loads {*}$inside
  }
  set_disable_timing $tile_clock_loads
}

# Count each port delay from the arrival at its reference pin on the side
# of the check, as sign-off does, and give it as a number from the ideal
# edge. This timer takes an output's reference pin as a capturing register
# instead (early arrival for setup, late for hold, less the common path),
# which read the result ports 32 to 36 ps worse than sign-off at FF.
set port_delays 0
proc port_delay {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [uplevel 1 [list ::flat_$command {*}$args]]
  }
  set pin [get_pins [lindex $args $at+1]]
  set ::port_reference [get_full_name $pin]
  set words [lsearch -all -inline -not -regexp [lreplace $args $at $at+1] {^-(max|min)$}]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $args} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set value_at [lsearch -regexp $words {^-?[0-9.]+$}]
  if {$value_at < 0} {
    error "$command $args: no delay value"
  }
  set budget [lindex $words $value_at]
  foreach side $sides {
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "[get_full_name $pin] has no $side arrival of the clock, so the port budgets can't be counted from it"
    }
    if {$command eq "set_input_delay"} {
      set value [expr {$budget + $arrival}]
    } else {
      set value [expr {$budget - $arrival}]
    }
    uplevel 1 [list ::flat_$command -$side {*}[lreplace $words $value_at $value_at $value]]
  }
  incr ::port_delays
}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::flat_$command
  interp alias {} ::$command {} port_delay $command
}

# Time the built tree, with the port budgets from the mean arrival at the
# top's registers as the constraints count them
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::flat_$command ::$command
}
if {!$port_delays} {
  error "no port delay of $::env(FLAT_SDC) names a reference pin, so the port budgets would count from the clock pin"
}
puts "$stage: $port_delays port delays counted from their reference pins"
set budget_reference [mean_clock_arrival clk]
if {[llength $tile_clock_loads]} {
  unset_disable_timing $tile_clock_loads
}
puts [format "$stage: port budgets count from %.1f ps, the mean clock arrival at the top's registers" $budget_reference]
puts "$stage: reference pin of the port budgets $port_reference"
puts "$stage: constraints read from $::env(FLAT_SDC) ([elapsed])"
