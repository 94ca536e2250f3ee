# Synthesis of one level

# Read the command line
set libs {}
set lefs {}
set blackboxes {}
set macros {}
set loops {}
set sources {}
set words $argv
while {[llength $words]} {
    set words [lassign $words word]
    switch -- $word {
        -top      { set words [lassign $words top] }
        -out      { set words [lassign $words out_dir] }
        -sdc      { set words [lassign $words sdc_file] }
        -threads  { set words [lassign $words threads] }
        -lib      { set words [lassign $words lib]; lappend libs $lib }
        -driver   { set words [lassign $words driver_lib] }
        -lef      { set words [lassign $words lef]; lappend lefs $lef }
        -blackbox { set words [lassign $words module]; lappend blackboxes $module }
        -macro    { set words [lassign $words name lib lef]; lappend macros [list $name $lib $lef] }
        -loop     { set words [lassign $words name pattern]; lappend loops $name $pattern }
        default   { lappend sources $word }
    }
}
file mkdir $out_dir
puts "synthesis of $top into $out_dir, $threads threads"
set_thread_count $threads

# Read the cell libraries
foreach lib $libs {
    read_liberty $lib
}

# Read the buffer that the SDC names as port driver
# Its library is barred below, so that none of its cells enters the netlist.
read_liberty $driver_lib

# Read the macros last, because the first library sets the units
foreach macro $macros {
    lassign $macro name lib lef
    puts "macro $name from $lib"
    read_liberty $lib
    lappend lefs $lef
}

# Read the layers and outlines for the wire estimate
read_lef -tech [lindex $lefs 0]
read_lef -library {*}[lrange $lefs 1 end]

# Bar the cells that layout must not meet
# The platform bars the weak xp cells, scan flops and clock gates, while the
# instantiated gates stay. Flops without a scan twin are barred too, so that
# every flop can be swapped for a scan flop after the floorplan. The flop with
# an asynchronous clear stays free at the top only, for the reset synchronizer
# and the port flags, which are left off the chains.
set barred {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
if {$top ne "dslash_top"} { lappend barred DFFASRHQNx1* }
set_dont_use $barred

# Keep every register of the source under its own name and value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Give the gates every value that the RTL knows after reset
# Where both arms of a choice agree, the RTL has a value while the select is
# still unknown. Four-state runs of the netlist need the same.
set_design_rules -needed_arms

# Name the reset
set_reset_inputs rst_n

# Read the design
set boxes [concat {*}[lmap module $blackboxes { list -blackbox $module }]]
read_rtl -top $top {*}$boxes {*}$sources
link_design $top

# Keep the instantiated clock gates
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} { lappend gates $cell }
}
puts "clock gates in the source: [llength $gates]"
if {[llength $gates]} { set_dont_touch $gates }

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Put the clock source at the registers
# Port budgets count from the mean clock arrival at the registers, while
# synthesis would count them from the clock port across an estimated tree. A
# latency just above 0 keeps the estimate of the trees behind the clock gates.
set_clock_latency 1 [all_clocks]

# Derate late cell delays 5% above layout's
# Placement adds wire that the estimate misses. On the tile the extra derate
# gave the worst unrepaired path about 35 ps of margin for 0.3% of area.
set_timing_derate -late 1.10 -cell_delay

# Build the netlist
synthesize -effort high -stages $out_dir/stages

# Write the netlist
write_netlist -flat $out_dir/$top.v

# Report at the derate of sign-off
set_timing_derate -late 1.05 -cell_delay
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv

# Report the register loops that set the clock
foreach {name pattern} $loops {
    set registers [get_cells $pattern]
    puts "loop $name through [llength $registers] registers"
    report_checks -from $registers -to $registers -path_count 3 > $out_dir/loop_$name.txt
}

# Write the counts of the level's own logic
set blocks [concat $blackboxes [lmap macro $macros { lindex $macro 0 }]]
set cells [lmap cell [get_cells *] {
    if {[get_property $cell ref_name] in $blocks} continue
    set cell
}]
set flops [get_cells -filter {ref_name =~ DFF*}]
set gates [get_cells -filter {ref_name =~ ICG*}]
set buffers [get_cells -filter {ref_name =~ BUF* || ref_name =~ INV* || ref_name =~ TIE*}]
set area 0.0
foreach cell $cells { set area [expr {$area + [get_property $cell area]}] }
set counts [open $out_dir/counts.txt w]
puts $counts "level $top"
puts $counts "cells [llength $cells]"
puts $counts "flops [llength $flops]"
puts $counts "clock_gates [llength $gates]"
puts $counts "buffers_and_ties [llength $buffers]"
puts $counts "area_um2 [format %.1f $area]"
set estimate [open $out_dir/estimate.txt]
regexp {slack (-?[0-9.]+)} [read $estimate] -> estimated_slack
close $estimate
puts $counts "estimated_slack_ps $estimated_slack"
puts $counts "unrepaired_slack_ps [format %.1f [worst_slack -max]]"
close $counts
puts "cells [llength $cells], flops [llength $flops], area [format %.1f $area] um2"
