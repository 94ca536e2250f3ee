# Layout picture

set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# Draw cells, macros and the M5 straps of the grid, and leave out the wires
# and the mesh above, which would hide the rest. The display controls work
# only inside the GUI, so the drawing runs there.
set drawing "
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Nets/Power} visible true
  gui::set_display_controls {Nets/Ground} visible true
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Layers/M5} visible true
  gui::set_display_controls {Misc/Instances/Names} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::fit
  save_image -width 640 {$::env(PICTURE)}
  gui::hide
"
gui::show $drawing false
puts "picture: wrote $::env(PICTURE)"
