# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# No case analysis holds either of them. scan_en switches between shift and
# capture at 100 MHz, so its net to every scan flop is timed both ways with
# the budget under scan ports. test_mode is timed with the same budget, so
# that its net to every clock gate's test enable gets its checks and every
# gate passes the clock on to its flops: with a constant 1 on the test
# enable the timer disables the gate's clock arc and leaves the flops behind
# it untimed.

# drivers and loads
# The top's tree ends in a buffer at every tile pin and brings it an edge of
# at most 50 ps at SS, 40 ps at TT and 35 ps at FF, and its repeaters bring
# the bus and the reset with an edge of at most 256 ps, 80% of the 320 ps
# slew limit (plan, Clocking and resets). The drivers here take those edges
# at their inputs. Under sign-off one corner is loaded; the flow loads the
# slow and the fast corner together and takes the slow edge for setup and the
# fast one for hold.
set clock_edge {SS 50 TT 40 FF 35 slow 50 typical 40 fast 35}
set bus_edge 256
set bus_inputs [get_ports {rst_n win_data* win_beat* win_tap* win_scale* win_write}]
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set edge_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(ABSTRACT_CORNER)]} {
  set edge_corner $::env(ABSTRACT_CORNER)
} else {
  set edge_corner ""
}
if {[dict exists $clock_edge $edge_corner]} {
  set slow_edge [dict get $clock_edge $edge_corner]
  set fast_edge $slow_edge
} else {
  set slow_edge [dict get $clock_edge SS]
  set fast_edge [dict get $clock_edge FF]
}
foreach {range edge} [list -max $slow_edge -min $fast_edge] {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $range \
    -input_transition_rise $edge -input_transition_fall $edge [get_ports core_clk]
}
foreach {range edge} [list -max $bus_edge -min $fast_edge] {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $range \
    -input_transition_rise $edge -input_transition_fall $edge $bus_inputs
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_en test_mode scan_in*}]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# functional ports
# They are held by the top's own scan flops in shift, with 40% of the period
# on either side.
set_input_delay {*}$core -max 4000 [get_ports {rst_n win_data* win_beat* win_tap* win_scale* win_write}]
set_input_delay {*}$core -min 0 [get_ports {rst_n win_data* win_beat* win_tap* win_scale* win_write}]
set_output_delay {*}$core -max 4000 [get_ports {win_credit out_valid out_tag* out_pos* out_llr*}]
set_output_delay {*}$core -min 0 [get_ports {win_credit out_valid out_tag* out_pos* out_llr*}]

# scan ports
# The top passes its chain ports straight through to the tile, so the tester's
# 4.0 ns at the top's pins grows by up to 0.5 ns of top wiring.
set_input_delay {*}$core -max 4500 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core -max 4500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
