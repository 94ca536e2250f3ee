# Top constraints for the layout flow

# The func constraints, with scan_en and test_mode left free, so that the
# shift paths from each scan flop's output to the next one's scan input are
# timed and get hold repair as well as the mission paths. Sign-off holds both
# pins by case analysis in each mode.
source [file join [file dirname [info script]] dslash_top_func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Keep 25% of the 320 ps slew limit in hand. Routed wires at the top came
# out slower than the layout's estimates, and 292 pins broke the limit at
# SS in sign-off (run top-route-2).
set_max_transition 240 [current_design]

# Take the inputs' early side 30 ps before sign-off does. The repair stage
# reads these constraints again after extraction, as sign-off does, so both
# count the budgets from the same reference register. But the sign-off's
# extraction takes the clock distribution's wide wires at the resistance of
# minimum-width ones, which delays the top's registers by 55 to 71 ps at FF
# and widens the derated gap between the reference and the capturing
# register. Without the margin, sign-off read -8.1 ps of input hold at FF
# (op_tdata[500] into u_operand_stage.skid_data[500]), where the same
# constraints on the layout's extraction read +9.4 ps (run top-route-7,
# trial without the margin).
set early_inputs [get_ports -filter "direction == input" {op_t* spin_t* res_t* scan_in*}]
set_input_delay {*}$at_registers -min -30 $early_inputs

# Take the tile interface 30 ps tighter than sign-off does, both ways: hold
# into the tiles and setup out of them. The sign-off's extraction takes the
# H-tree's wide wires at the resistance of minimum-width ones, so it times
# the tile clock pins later, against the top's registers, than the layout's
# extraction does: the register trees leave the distribution at the spine's
# center, ahead of the H-tree. Every path into a tile is then captured later
# and every path out of one launched later. On the layouts of run
# top-route-15 the difference was 19 to 60 ps of hold at FF over the 3,040
# tile input pins (-12.6 ps in sign-off where the layout's extraction read
# +18.5 ps, into gen_tile[6]) and up to 27 ps of setup at SS out of the
# tiles (-8.7 ps where it read +18.5 ps, out of gen_tile[1]); with every
# hold slack raised to 40 ps no tile input pin would have missed. A pin's
# own uncertainty takes the place of the clock's, so each figure holds the
# clock's own uncertainty and the margin. In run top-route-15 the registers
# that take the tiles' result words were the only ones within 80 ps of
# setup on a path out of a tile.
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == dslash_tile" *] \
  -filter "direction == input && name == clk"]
set_clock_uncertainty -hold [expr {8 + 30}] $tile_clock_pins
set tile_capture_clock_pins [get_pins -of_objects [get_cells {u_crossbar.g_column*word*}] -filter "is_clock"]
set_clock_uncertainty -setup [expr {30 + 30}] $tile_capture_clock_pins
