source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
# functional mode: the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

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

# clk: coordinate stream
set core_clock [at_mean_arrival clk]
set crd_inputs [get_ports -filter "direction == input" crd_*]
set crd_outputs [get_ports -filter "direction == output" crd_*]
set_input_delay {*}$core_clock -max 360 $crd_inputs
set_input_delay {*}$core_clock -min 0 $crd_inputs
set_output_delay {*}$core_clock -max 360 $crd_outputs
set_output_delay {*}$core_clock -min 0 $crd_outputs

# clk: read manager
set mem_inputs [get_ports -filter "direction == input" mem_*]
set mem_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core_clock -max 500 $mem_inputs
set_input_delay {*}$core_clock -min 0 $mem_inputs
set_output_delay {*}$core_clock -max 500 $mem_outputs
set_output_delay {*}$core_clock -min 0 $mem_outputs

# clk: result stream
set res_inputs [get_ports -filter "direction == input" res_*]
set res_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$core_clock -max 410 $res_inputs
set_input_delay {*}$core_clock -min 0 $res_inputs
set_output_delay {*}$core_clock -max 410 $res_outputs
set_output_delay {*}$core_clock -min 0 $res_outputs

# ring_clk: register ring
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports carry data only in shift mode, and here get half a period, so that the flow's hold
# repair sees the paths from scan_in, which frees scan_en. The chains are stitched after
# placement, so the budgets start with the clock tree: set before it, they made the timing-driven
# placement 139 ps worse with the ports still unconnected.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set_input_delay {*}$core_clock -max 450 $clk_scan_inputs
  set_input_delay {*}$core_clock -min 0 $clk_scan_inputs
  set_output_delay {*}$core_clock -max 450 $clk_scan_outputs
  set_output_delay {*}$core_clock -min 0 $clk_scan_outputs
  set_input_delay {*}$ring_clock -max 2000 [get_ports {scan_in[8]}]
  set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
  set_output_delay {*}$ring_clock -max 2000 [get_ports {scan_out[8]}]
  set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]
}

# Resets are asynchronous. They get an arrival at the clock's source, not at the mean register,
# so that the bounds below count from the port.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# rst_n clears both flops of the core reset synchronizer, whose domain reset forces the handshake
# outputs low. Its recovery at those clear pins is bounded to one clk period.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
# Removal is not checked. A release near an edge can only leave the first stage undecided, and
# the second stage still holds the reset for that edge.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n clears both flops of the ring reset synchronizer, whose domain reset forces
# ring_out_valid low. Its recovery at those clear pins is bounded to one ring_clk period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
# removal is not checked, as for rst_n
set_false_path -hold -from [get_ports ring_rst_n]

# clk and ring_clk are asynchronous. Their crossings end on synchronizers or on images that the
# four-phase handshake holds stable, so they are bounded to one clk period rather than cut.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks ring_clk]
# clk to ring_clk has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk is bounded like the other direction
set_max_delay -ignore_clock_latency 909 -from [get_clocks ring_clk] -to [get_clocks clk]
# ring_clk to clk has no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
