# Top constraints, func mode

# Define the clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Hold scan_en low, so that every scan flop loads its D input in mission mode
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, so that every clock gate follows its own enable
set_case_analysis 0 [get_ports test_mode]

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set at_registers [at_mean_arrival clk]

# Budget the operand stream
set operand_inputs [get_ports {op_tdata[*] op_tuser op_tlast op_tvalid}]
set_input_delay {*}$at_registers -max 550 $operand_inputs
set_input_delay {*}$at_registers -min 0 $operand_inputs
set_output_delay {*}$at_registers -max 400 [get_ports op_tready]
set_output_delay {*}$at_registers -min 0 [get_ports op_tready]

# Budget the spinor stream
set spinor_inputs [get_ports {spin_tdata[*] spin_tlast spin_tvalid}]
set_input_delay {*}$at_registers -max 450 $spinor_inputs
set_input_delay {*}$at_registers -min 0 $spinor_inputs
set_output_delay {*}$at_registers -max 400 [get_ports spin_tready]
set_output_delay {*}$at_registers -min 0 [get_ports spin_tready]

# Budget the result stream
set result_outputs [get_ports {res_tdata[*] res_tuser res_tlast res_tvalid}]
set_output_delay {*}$at_registers -max 400 $result_outputs
set_output_delay {*}$at_registers -min 0 $result_outputs
set_input_delay {*}$at_registers -max 550 [get_ports res_tready]
set_input_delay {*}$at_registers -min 0 [get_ports res_tready]

# Budget the scan pins
# The chains carry no data in this mode, but the first and last flop of each
# chain are still timed. The scan pins get a quarter of the period, the share
# that they have in shift mode, which leaves the wire across the die about
# 400 ps to the farthest tile.
set_input_delay {*}$at_registers -max 250 [get_ports {scan_in[*]}]
set_input_delay {*}$at_registers -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$at_registers -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$at_registers -min 0 [get_ports {scan_out[*]}]

# Bound the asynchronous reset
# rst_n clears the reset synchronizer and the port flags at once and is
# released through the synchronizer, so no clock launches it. Bound its wire
# to one cycle, so that the ready and valid outputs fall within the cycle of
# the assertion.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of rst_n, which has no launching clock.
set_false_path -hold -from [get_ports rst_n]
