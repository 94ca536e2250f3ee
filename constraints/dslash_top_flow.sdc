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
