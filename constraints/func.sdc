set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 952 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 952 [get_ports lane_clk$lane]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their delays carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# MODE
# Functional mode: the clock muxes pass the lane and APB clocks.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: clock gates follow their enables and scan flops take D.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {coef_* scan_out*}]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr}]

source /opt/signoff/sdc.tcl

# LANES
# Centre-aligned window at the pins, held against each lane clock pin.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane${lane}_sym* lane${lane}_sc* lane${lane}_valid lane${lane}_start"]
  set_input_delay -clock lane_clk$lane -max 652 $lane_inputs
  set_input_delay -clock lane_clk$lane -min 300 $lane_inputs
}

# COEFFICIENT PORT
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 340 [get_ports coef_*]
set_output_delay {*}$core_outside -min 0 [get_ports coef_*]

# APB
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# TEST PORTS
# The scan inputs reach only scan flop SI pins, which take no data while scan_en is 0; they
# keep a short budget so that those pins stay timed.
set_input_delay {*}$core_outside -max 200 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]

# RESETS
# Both resets are asynchronous at the pins and enter two-flop synchronizers in every domain, so
# only their wire and buffer delay is bounded, to one core cycle.
set_max_delay 952 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# A synchronizer's first stage resolves whatever the reset does near an edge.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CROSSINGS
foreach lane {0 1 2 3} {
  # Gray write pointer, FIFO words, reset done and overflow toggles reach the core through
  # synchronizers or behind the synchronized pointer, so one core cycle bounds their skew.
  set_max_delay 952 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  # The lane clock has no phase relation to the core clock, so no hold relation exists.
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  # The Gray read pointer reaches the lane through a synchronizer, bounded to one lane cycle.
  set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
  # The core clock has no phase relation to the lane clock, so no hold relation exists.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}

# The request and its held address and data reach the core through the request synchronizer,
# bounded to one core cycle so that the data settle before the synchronized request.
set_max_delay 952 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The APB clock has no phase relation to the core clock, so no hold relation exists.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Acknowledge, read data and core_ready reach the APB side through synchronizers or behind the
# synchronized acknowledge, bounded to one core cycle.
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The core clock has no phase relation to the APB clock, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
