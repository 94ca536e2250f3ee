# Flat design of the top at one corner

set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set started [clock milliseconds]
puts "flat: dslash_top at the $corner corner"
puts "flat: top $top_netlist"
puts "flat:     $top_spef"
puts "flat: tile $tile_netlist"
puts "flat:     $tile_spef"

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

# Read the libraries of this corner only
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top with the tile as a module of the netlist, not as a macro
read_verilog $top_netlist
read_verilog $tile_netlist
link_design dslash_top
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dslash_tile" *] { get_full_name $cell }]]
puts "flat: linked [llength $tiles] tile instances ([elapsed])"
if {[llength $tiles] != $::env(FLAT_TILES)} {
  error "the top holds [llength $tiles] tile instances, $::env(FLAT_TILES) expected"
}
foreach tile $tiles {
  if {[get_cells -quiet $tile/*] eq ""} {
    error "$tile has no cells, so the tile was linked as a box and not from $tile_netlist"
  }
}

# Read the parasitics of the top and of each tile instance
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
puts "flat: parasitics read ([elapsed])"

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
puts "flat: [llength $missing] loaded drivers without parasitics, $partial partially annotated"
if {[llength $missing] || $partial} {
  puts "flat: first of them: [lrange $missing 0 9]"
  error "parasitics are missing, so the timing would not be that of the layout"
}

# Time the built tree, with the port budgets from the mean arrival at the
# registers as the constraints count them
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "flat: constraints read from $::env(FLAT_SDC) ([elapsed])"
