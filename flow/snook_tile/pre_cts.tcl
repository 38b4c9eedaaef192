source $::env(PROJECT_ROOT)/flow/snook_tile/store_padding.tcl
source $::env(PROJECT_ROOT)/flow/pre_cts.tcl
