# The port delays are fixed, so every clk setup slack moves with the period and no hold slack does.
# ring_clk is slow enough never to be the worst. The hold uncertainty, 0 unless given, takes the
# same from every hold slack.
create_clock -name clk -period $::env(COUPLING_CASE_PERIOD) [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
if {[info exists ::env(COUPLING_CASE_HOLD)]} {
  set_clock_uncertainty -hold $::env(COUPLING_CASE_HOLD) [all_clocks]
}
set_input_delay 150 -clock clk [get_ports {crd_tdata* res_tready}]
set_output_delay 50 -clock clk [get_ports {crd_tready res_tdata*}]
set_input_delay 150 -clock ring_clk [get_ports ring_in_valid]
set_output_delay 50 -clock ring_clk [get_ports ring_out_valid]
