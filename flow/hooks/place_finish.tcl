# Placement finish

# Repair setup at the slow corner and legalize again, so that the placed
# timing shows what the logic and the floorplan allow, not what sizing has
# not yet done. The barred cells are not kept in the database, so they are
# barred again first.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Write the placed design as DEF for the checks and pictures in OpenROAD
write_def $::env(RESULTS_DIR)/3_place.def

# Report timing, setup at the slow corner and hold at the fast one
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::info FLW 920 "Placed timing in $report"
