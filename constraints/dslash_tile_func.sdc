# Tile constraints, func mode

# Define the clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en low, so that every scan flop loads its D input in mission mode
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, so that every clock gate follows its own enable
set_case_analysis 0 [get_ports test_mode]

# Set drivers and loads
# The timing views are written from this file with timing_views set, and then
# without port drivers, because the view writer would add the clock driver to
# every arc.
if {![info exists timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set at_registers [at_mean_arrival clk]

# Budget the spine interface
# Every input is registered at the tile boundary and every output comes
# straight from a register, so the tile keeps 350 ps of the cycle for its pin
# buffer and flop. The spine gets 650 ps for its register, the column mux and
# the wire to the pin. The top balances its spine registers to the tile
# registers, so both sides count from the same mean arrival.
set spine_inputs [get_ports {elem_step elem_data[*] cmd_* spw_* bkw_*}]
set_input_delay {*}$at_registers -max 650 $spine_inputs
set_input_delay {*}$at_registers -min 0 $spine_inputs
set spine_outputs [get_ports {out_valid out_odd out_data[*]}]
set_output_delay {*}$at_registers -max 650 $spine_outputs
set_output_delay {*}$at_registers -min 0 $spine_outputs

# Budget the reset
# rst_n is synchronous here. It comes from the last register of the top's
# reset pipeline and is sampled like data, so it takes the spine budget.
set_input_delay {*}$at_registers -max 650 [get_ports rst_n]
set_input_delay {*}$at_registers -min 0 [get_ports rst_n]

# Budget the scan pins
# The chains pass through the top without registers. In this mode they carry
# no data, but the first and last flop of each chain are still timed, so the
# scan pins take the spine budget too.
set_input_delay {*}$at_registers -max 650 [get_ports {scan_in[*]}]
set_input_delay {*}$at_registers -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$at_registers -max 650 [get_ports {scan_out[*]}]
set_output_delay {*}$at_registers -min 0 [get_ports {scan_out[*]}]
