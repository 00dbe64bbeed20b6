# clocks
# CORE_PERIOD_PS gives a faster grade its core period in ps. The crossings'
# bound and the scan and test ports' half period follow it.
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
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

# video and vector streams
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 400 [get_ports s_video_*]
set_input_delay {*}$core -min 0 [get_ports s_video_*]
set_input_delay {*}$core -max 450 [get_ports s_mv_*]
set_input_delay {*}$core -min 0 [get_ports s_mv_*]
set_output_delay {*}$core -max 550 [get_ports m_mv_*]
set_output_delay {*}$core -min 0 [get_ports m_mv_*]

# scan chains 0 to 14
set half_period [expr {$core_period / 2.0}]
set_input_delay {*}$core -max $half_period [get_ports {scan_in[14:0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[14:0]}]
set_output_delay {*}$core -max $half_period [get_ports {scan_out[14:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[14:0]}]

# test pins
# scan_en and test_mode stay free here so that the flow repairs the shift
# paths along with the functional ones. func.sdc and shift.sdc hold them.
set_input_delay {*}$core -max $half_period [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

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
# bound every path between the two asynchronous clocks to one core period and
# drop its hold check, because each ends in a two-stage synchronizer or in
# held data that a synchronized toggle enables
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# reset pins
# bound the reset pins and drop their hold check, because each reset is
# asserted asynchronously and released through a reset synchronizer in its
# own domain. test_mode is free here, so the pins also reach the synchronous
# resets past the synchronizers, as in shift, and the bound is the shift
# period. func.sdc sources this file and keeps the same bound.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
