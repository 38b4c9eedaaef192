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
# both are held high while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n win_data* win_beat* win_tap* win_scale* win_write}]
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
