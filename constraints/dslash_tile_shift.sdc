# Tile constraints, shift mode

# Define the clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en high, so that every scan flop loads its scan input
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, so that every clock gate stays open while shifting
set_case_analysis 1 [get_ports test_mode]

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set at_registers [at_mean_arrival clk]

# Budget the spine interface
# The spine ports keep their func budgets, since the top's spine registers
# shift on the same clock edge as the tile's.
set spine_inputs [get_ports {elem_step elem_data[*] cmd_* spw_* bkw_*}]
set_input_delay {*}$at_registers -max 650 $spine_inputs
set_input_delay {*}$at_registers -min 0 $spine_inputs
set spine_outputs [get_ports {out_valid out_odd out_data[*]}]
set_output_delay {*}$at_registers -max 650 $spine_outputs
set_output_delay {*}$at_registers -min 0 $spine_outputs

# Budget the reset
# rst_n is synchronous here and comes from a register of the top's reset
# pipeline, which is on a chain in this mode, so it is timed like data.
set_input_delay {*}$at_registers -max 650 [get_ports rst_n]
set_input_delay {*}$at_registers -min 0 [get_ports rst_n]

# Budget the scan pins
# The top gives its scan ports 2.5 ns of the 10 ns period, and its wire to the
# farthest tile takes well under 2.5 ns more, so the tile pins get 5 ns outside.
set_input_delay {*}$at_registers -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$at_registers -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$at_registers -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$at_registers -min 0 [get_ports {scan_out[*]}]
