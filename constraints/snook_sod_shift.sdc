# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register port clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_rst_n cfg_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {smp_valid smp_first smp_data*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_en test_mode scan_in*}]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# sample port and soft output
set_input_delay {*}$core -max 4000 [get_ports {smp_valid smp_first smp_data*}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid smp_first smp_data*}]
set_output_delay {*}$core -max 4000 [get_ports {smp_ready llr_valid* llr_tag* llr_pos* llr_data*}]
set_output_delay {*}$core -min 0 [get_ports {smp_ready llr_valid* llr_tag* llr_pos* llr_data*}]

# register port
set_input_delay {*}$cfg -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$cfg -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg -min 0 [get_ports {reg_ack reg_rdata*}]

# resets
# Each reset is asynchronous and meets only the first stage of its own
# two-flop synchronizer, so it is bounded instead of timed against a clock
# edge. The zero input delay only names the domain.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# clock crossings
# No chain mixes the clocks, and the register port's handshake crossings keep
# the functional bound of one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# scan ports
# Chains 0 to 49 are on core_clk, chain 50 on cfg_clk.
set core_chains {}
for {set chain 0} {$chain < 50} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 4000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
# Both controls also reach the register port's flops and clock gates, which
# are on cfg_clk (chain 50). Their hold there counts from the cfg_clk edge,
# with the budget's 0 ps. Their setup there counts from the core_clk edge,
# as everywhere else, and as a crossing it keeps a bound: one shift period,
# since the crossing's bound of one core period would take the whole 4.0 ns
# budget out of it (-3.68 ns at SS on the 44 cfg_clk pins).
set_input_delay {*}$cfg -min 0 -add_delay [get_ports {scan_en test_mode}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks cfg_clk]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$cfg -max 4000 [get_ports {scan_in[50]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[50]}]
set_output_delay {*}$cfg -max 4000 [get_ports {scan_out[50]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[50]}]
