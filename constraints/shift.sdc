set_units -time ps -capacitance fF

# CLOCKS
# One shift clock on the core clock pin, which the clock muxes pass to every flop.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
# Hold uncertainty kept in a variable, since the flow adds its crossing margin to it.
set shift_hold_uncertainty 10
set_clock_uncertainty -hold $shift_hold_uncertainty [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their delays carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# MODE
# Test mode: the clock muxes pass core_clk to the lane and APB trees.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {coef_* scan_out*}]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr}]

source /opt/signoff/sdc.tcl

# TEST PORTS
set shift_outside [at_mean_arrival core_clk]
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$shift_outside -max 4000 $test_inputs
set_input_delay {*}$shift_outside -min 0 $test_inputs
set_output_delay {*}$shift_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester changes the functional inputs no sooner than 1 ns after a shift clock edge at the
# pins (a test cycle that drives its inputs at its start and pulses the clock in its middle gives
# 5 ns), the budget of the specification's test modes. Timed from 0 ns, the lane inputs would need
# as much delay as the path from core_clk through a lane's clock mux and tree, which the
# functional budget against lane_clk{k} forbids.
set data_inputs [get_ports {lane*_sym* lane*_sc* lane*_valid lane*_start apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set data_outputs [get_ports {coef_* apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$shift_outside -max 4000 $data_inputs
set_input_delay {*}$shift_outside -min 1000 $data_inputs
set_output_delay {*}$shift_outside -max 4000 $data_outputs
set_output_delay {*}$shift_outside -min 0 $data_outputs

# RESETS
# Both resets are asynchronous at the pins and enter two-flop synchronizers, so only their
# wire and buffer delay is bounded, as in the functional mode.
set_max_delay 952 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# A synchronizer's first stage resolves whatever the reset does near an edge.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
