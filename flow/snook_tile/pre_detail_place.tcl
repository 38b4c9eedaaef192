source $::env(PROJECT_ROOT)/flow/port_buffers.tcl
if {[buffer_scan_outputs BUFx4_ASAP7_75t_L] != 3} {
  error "expected the tile's three scan outputs to need a buffer"
}

source $::env(PROJECT_ROOT)/flow/guide_cells.tcl
source $::env(PROJECT_ROOT)/flow/snook_tile/store_padding.tcl
