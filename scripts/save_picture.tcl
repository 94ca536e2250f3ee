# Layout picture

set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(PICTURE_DEF)

# Draw cells, macros and the layers named, and leave out the mesh above,
# which would hide the rest. A placed level shows its M5 straps, a routed one
# its signal wires as well. The display controls work only inside the GUI, so
# the drawing runs there.
set layers ""
foreach layer $::env(PICTURE_LAYERS) {
  append layers "gui::set_display_controls {Layers/$layer} visible true\n"
}
set signals [expr {$::env(PICTURE_DEF) eq "3_place.def" ? "false" : "true"}]
set drawing "
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Nets/Signal} visible $signals
  gui::set_display_controls {Nets/Clock} visible $signals
  gui::set_display_controls {Nets/Power} visible true
  gui::set_display_controls {Nets/Ground} visible true
  gui::set_display_controls {Layers/*} visible false
  $layers
  gui::set_display_controls {Misc/Instances/Names} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::fit
  save_image -width 640 {$::env(PICTURE)}
  gui::hide
"
gui::show $drawing false
puts "picture: wrote $::env(PICTURE)"
