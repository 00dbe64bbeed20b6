# scan shift mode
# hold scan_en and test_mode high as the tester does for the whole shift, which
# selects the scan inputs, opens every clock gate and bypasses the reset
# synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty 300 [get_clocks ring_clk]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the fakeram views are typical only, so the macros carry 10% on delays and checks
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
set_timing_derate -early -cell_check 1.10 $memories
set_timing_derate -late -cell_check 1.10 $memories

source /opt/signoff/sdc.tcl

# core_clk ports at half the period
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {s_video_* s_mv_* scan_in[14:0]}]
set core_outputs [get_ports {m_mv_* scan_out[14:0]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan chain 15
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# crossings
# keep the functional bound between the two clocks and drop its hold check,
# because the tester runs them with no fixed phase and no chain crosses
# between them
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# reset pins
# bound the reset pins by the shift period and drop their hold check,
# because the tester holds them through the shift while test_mode routes
# them past the synchronizers straight into the synchronous resets, whose
# ring_clk inputs carry hold padding for the 300 ps uncertainty
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
