source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: the reset ports reach each domain directly, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so they carry 10%
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# clk: coordinate stream, read manager, result stream and scan chains 0 to 7, all at a fifth of
# the shift period
set core_clock [at_mean_arrival clk]
set clk_scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set clk_scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set clk_inputs [get_ports -filter "direction == input" [list crd_* mem_* res_* {*}$clk_scan_inputs]]
set clk_outputs [get_ports -filter "direction == output" [list crd_* mem_* res_* {*}$clk_scan_outputs]]
set_input_delay {*}$core_clock -max 2000 $clk_inputs
set_input_delay {*}$core_clock -min 0 $clk_inputs
set_output_delay {*}$core_clock -max 2000 $clk_outputs
set_output_delay {*}$core_clock -min 0 $clk_outputs

# ring_clk: register ring and scan chain 8
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Resets are asynchronous. They get an arrival at the clock's source, not at the mean register,
# so that the bounds below count from the port.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# With test_mode set, rst_n is the core domain reset, which reaches every clk register and forces
# the handshake outputs low. It also clears the synchronizer flops, which steer nothing here. Its
# paths are bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# rst_n is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# With test_mode set, ring_rst_n is the ring domain reset, which reaches every ring_clk register
# and forces ring_out_valid low. Its paths are bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# clk and ring_clk are asynchronous. Their crossings end on synchronizers or on images that the
# four-phase handshake holds stable, so they are bounded to one shift period rather than cut.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
# clk to ring_clk has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk is bounded like the other direction
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
# ring_clk to clk has no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
