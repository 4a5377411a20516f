# CLOCKS
# Scan shifts through the core clock port at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift runs with the core reset synchronizer bypassed.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The wave table memory has only a typical view, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
set core [at_mean_arrival clk]

# shader export ingress
set_input_delay {*}$core -max 550 [get_ports {exp*_valid exp*_color* exp*_mask* exp*_wave* exp*_tile*}]
set_input_delay {*}$core -min 0 [get_ports {exp*_valid exp*_color* exp*_mask* exp*_wave* exp*_tile*}]
set_output_delay {*}$core -max 550 [get_ports exp*_ready]
set_output_delay {*}$core -min 0 [get_ports exp*_ready]

# render backend drain
set_output_delay {*}$core -max 400 [get_ports {rb*_valid rb*_color* rb*_mask* rb*_wave* rb*_tile*}]
set_output_delay {*}$core -min 0 [get_ports {rb*_valid rb*_color* rb*_mask* rb*_wave* rb*_tile*}]
set_input_delay {*}$core -max 400 [get_ports rb*_ready]
set_input_delay {*}$core -min 0 [get_ports rb*_ready]

# wave launch
set launch_inputs [get_ports {launch_valid launch_wave* launch_tile* launch_seq* launch_quads* launch_array*}]
set_input_delay {*}$core -max 450 $launch_inputs
set_input_delay {*}$core -min 0 $launch_inputs
set launch_outputs [get_ports {launch_ready launch_done_valid* launch_done_wave*}]
set_output_delay {*}$core -max 450 $launch_outputs
set_output_delay {*}$core -min 0 $launch_outputs

# scan chains, at 40% of the shift period outside
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# APB PORTS
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4500 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$apb -max 4500 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {prdata* pready pslverr}]

# JTAG PORTS
# The upstream device drives tms and tdi from the falling edge of tck. tdo leaves on the falling edge and is
# captured on the next rising edge, so its output delay counts against the rising edge.
set jtag [at_mean_arrival tck]
set_input_delay {*}$jtag -max 30000 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 15000 [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]

# ASYNCHRONOUS RESETS
set reset_bound 1000
# test_mode bypasses the core reset synchronizer, so rst_n reaches the slices' reset pins and the core's
# reset logic as data. The tester drives it from the shift clock and changes it only between patterns.
set_input_delay {*}$core -max 2000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
# rst_n also reaches the APB side's synchronizer of the core reset, where the bound of one core period
# between the clocks (held data) does not apply. Half a shift period bounds every path from the pin.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# test_mode bypasses the APB reset synchronizer too, so presetn reaches the bridge flops. The tester holds it
# high while the clock shifts.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports presetn]
# presetn is held steady by the tester while the clock shifts, so it has no hold check.
set_false_path -hold -from [get_ports presetn]
# trst_n clears the TAP directly. Its release is safe because tms is high around it, which keeps the TAP in
# Test-Logic-Reset whatever the first edge samples.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports trst_n]
# trst_n is released with the TAP held in Test-Logic-Reset by tms, so it has no hold check.
set_false_path -hold -from [get_ports trst_n]

# CLOCK DOMAIN CROSSINGS
# Every path between clk, pclk and tck ends in a two-flop synchronizer or in data held stable by a four-phase
# handshake. The bound of one core period keeps held data settled before its synchronized request is seen.
set crossing_bound 1000
# APB request with the command it holds
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk to clk ends in a synchronizer or in held data, so no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# APB acknowledge with the response it holds, and the core reset state
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk to pclk ends in a synchronizer or in held data, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# MBIST start request
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# tck to clk ends in a synchronizer, so no hold check
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# MBIST acknowledge and the result bits it holds
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# clk to tck ends in a synchronizer or in held data, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
