# Timing repair of the routed top

# Start from the routed design that the route stage saved, so that the stage
# can run again on the same input after an edit of its own scripts
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_routed.odb 5_route.sdc
source $::env(HOOKS_DIR)/constraints.tcl
set_dont_use $::env(DONT_USE_CELLS)
set report $::env(REPORTS_DIR)/5_6_timing_eco.rpt

# Time the design on its extracted wires at both corners
proc eco_timing_report {title} {
  upvar report report
  set spef $::env(RESULTS_DIR)/5_6_timing_eco.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }

  # Read the constraints again on the extracted wires, so that the port
  # budgets count from the reference register that sign-off picks
  source $::env(HOOKS_DIR)/constraints.tcl
  sta::redirect_file_append_begin $report
  puts "== $title"
  puts "setup worst slack and total negative slack, ps:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  puts "hold worst slack and total negative slack, ps:"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "slew violations: [sta::max_slew_violation_count]"
  puts "capacitance violations: [sta::max_capacitance_violation_count]"
  sta::redirect_file_end
}
file delete $report
eco_timing_report "routed, before repair"

# Repair setup, hold, slew and load on extracted wires, routing each round,
# by the router's own command
source $::env(ROUTER_ECO_TCL)

eco_timing_report "after repair"

# Take out the hold buffers that late paths still pass where the early paths
# through them keep their delay at the slow corner and more in hand, and
# route the joined nets again. The repair keeps hold buffers, and on the
# result port's input paths one of 25 ps stood where hold had 71 ps in hand.
set block [ord::get_db_block]
set removed {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![string match hold* $name] || [get_property $pin direction] ne "output" || $name in $removed} {
      continue
    }
    set input [get_pins $name/A]
    set delay [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set early [find_timing_paths -path_delay min -through $pin]
    if {[llength $early] > 0 && [get_property [lindex $early 0] slack] > $delay + $::env(ECO_HOLD_SPARE)} {
      lappend removed $name
    }
  }
}
if {[llength $removed] > 0} {
  set loads {}
  foreach name $removed {
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  global_route -start_incremental
  remove_buffers {*}$removed
  foreach load $loads {
    set inst [$block findInst [lindex $load 0]]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm [lindex $load 1]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_timing_eco_drc.rpt -verbose 1
  utl::info FLW 962 "Took out [llength $removed] hold buffers on late paths: [lrange $removed 0 9]"
  eco_timing_report "after the hold buffers on late paths are taken out"

  # Repair once more from there
  source $::env(ROUTER_ECO_TCL)
  eco_timing_report "after the second repair"
} else {
  utl::info FLW 963 "No hold buffer on a late path can be taken out."
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Fill the rows again where repair moved cells, and join the new cells to the
# supplies
catch {remove_fillers}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 960 "The timing repair left unrouted nets."
}
write_db $::env(RESULTS_DIR)/5_6_timing_eco.odb
write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 961 "Timing repair figures in $report"
