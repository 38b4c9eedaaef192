source $::env(PROJECT_ROOT)/constraints/snook_sod_func.sdc

# scan_en and test_mode stay free in the flow, so that repair also sees the
# shift paths and the test enables
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
