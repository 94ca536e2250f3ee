# Clock tree finish

# The tree step itself skips timing repair, because its constraints still
# count port budgets from ideal clocks. Read them again against the built
# tree, then repair setup and hold at both corners and legalize.
source $::env(HOOKS_DIR)/constraints.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
source $::env(HOOKS_DIR)/hold_cells.tcl
repair_timing_helper
source $::env(HOOKS_DIR)/pin_buffers.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the timing after repair
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_clock_min_period >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::info FLW 921 "Clock tree timing in $report"
