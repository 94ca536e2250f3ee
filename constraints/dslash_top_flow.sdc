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
