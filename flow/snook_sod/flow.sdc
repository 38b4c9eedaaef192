source $::env(PROJECT_ROOT)/constraints/snook_sod_func.sdc

# scan_en and test_mode stay free in the flow, so that repair also sees the
# shift paths and the test enables
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The tile views count the enables' spread to every flop inside a tile into
# the setup time of its scan_en and test_mode pins. Both ports are constant
# in the functional mode, and the shift mode times them at 100 MHz against
# their 4.0 ns budget, so repair in the flow leaves their setup at the core
# period alone and repairs their hold.
set_false_path -setup -to [get_pins {g_tile*/scan_en g_tile*/test_mode}]

# The same holds for the top's own flops and clock gates: at the core period
# the enables' spread over the die (about 350 um and 1,700 pins) showed as
# 1,584 setup misses on SE pins, which repair at global route chased for
# three minutes without reaching.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# tile input edge
# The tile views carry no slew limit on their pins and were characterized
# with a 256 ps input edge, 80% of the kit's 320 ps, so every pin is
# repaired to that edge here. Without it the window bus and the resets ran
# 263 um up a column from one inverter (1.75 ns at the row 3 pin, SS).
set_max_transition 256 [current_design]
