# Hold and timing repair at global route legalize their buffers beside the
# store's read logic: keep its free sites.
source $::env(PROJECT_ROOT)/flow/snook_tile/store_padding.tcl
