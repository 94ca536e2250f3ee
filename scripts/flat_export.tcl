# Netlist and estimated parasitics of an unfinished layout

set db $::env(EXPORT_DB)
set out_dir $::env(EXPORT_DIR)
puts "export: $db"

# Read the layout and the slow libraries, which only give the estimate a scene
foreach lib $::env(EXPORT_LIBS) {
  read_liberty $lib
}
read_db $db
source $::env(EXPORT_RC)

# Estimate the wires from the global routes once they exist, else from the
# placement
set stage [file rootname [file tail $db]]
if {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing -spef_file $out_dir/$stage.spef
} else {
  estimate_parasitics -placement -spef_file $out_dir/$stage.spef
}

# Write the netlist without taps, fill and other cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/$stage.v
puts "export: wrote $out_dir/$stage.v and $stage.spef"
