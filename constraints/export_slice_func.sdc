# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Function runs with test_mode low.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in function.
set_case_analysis 0 [get_ports scan_en]
# Scan inputs hold 0 outside shift, because the top feeds them from its own scan inputs.
set_case_analysis 0 [get_ports scan_in*]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The bank and descriptor memories have only a typical view, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# SLICE BOUNDARY
# Each port gets 300 ps inside the slice and 550 ps outside it. For rb_* the outside share is the top's 400 ps
# port budget plus 150 ps for the strip and the port buffers. The period's other 150 ps hold the uncertainty,
# the derates and the setup of the capturing flop (plan, Slice boundary). The slice alone is held to its
# own share: every port delay here is the period less the 300 ps inside and the 30 ps setup uncertainty.
set core [at_mean_arrival clk]
set outside 670

# synchronized core reset from the top
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# crossbar input
set_input_delay {*}$core -max $outside [get_ports {in_valid in_color* in_mask* in_slot* in_drop}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_color* in_mask* in_slot* in_drop}]
set_output_delay {*}$core -max $outside [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# launch notice
set notice_inputs [get_ports {note_valid note_wave* note_slot* note_tile* note_seq* note_quads*}]
set_input_delay {*}$core -max $outside $notice_inputs
set_input_delay {*}$core -min 0 $notice_inputs
set_output_delay {*}$core -max $outside [get_ports {note_ready note_room}]
set_output_delay {*}$core -min 0 [get_ports {note_ready note_room}]

# render backend drain
set_output_delay {*}$core -max $outside [get_ports {rb_valid rb_color* rb_mask* rb_wave* rb_tile*}]
set_output_delay {*}$core -min 0 [get_ports {rb_valid rb_color* rb_mask* rb_wave* rb_tile*}]
set_input_delay {*}$core -max $outside [get_ports rb_ready]
set_input_delay {*}$core -min 0 [get_ports rb_ready]

# retire and errors
set_output_delay {*}$core -max $outside [get_ports {retire_valid retire_wave* retire_slot* retire_free error_surplus error_seq}]
set_output_delay {*}$core -min 0 [get_ports {retire_valid retire_wave* retire_slot* retire_free error_surplus error_seq}]

# memory test command and fail bits
set mbist_inputs [get_ports {mbist_en mbist_clear mbist_we mbist_re mbist_addr* mbist_pol}]
set_input_delay {*}$core -max $outside $mbist_inputs
set_input_delay {*}$core -min 0 $mbist_inputs
set_output_delay {*}$core -max $outside [get_ports mbist_fail*]
set_output_delay {*}$core -min 0 [get_ports mbist_fail*]

# scan outputs, held at 0 outside shift
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
