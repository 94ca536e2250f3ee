# Tile constraints for the layout flow

# The func constraints, with scan_en and test_mode left free, so that the
# shift paths from each scan flop's output to the next one's scan input are
# timed and get hold repair as well as the mission paths. Sign-off holds both
# pins by case analysis in each mode.
source [file join [file dirname [info script]] dslash_tile_func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
