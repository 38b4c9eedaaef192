# One corner a session: with several loaded, every view gets the slow
# corner's clock to output, which hides hold at the top.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(ABSTRACT_CORNER)
set corner_libs [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach lib $::env($corner_libs) {
  read_liberty $lib
}
set source $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb
if {$source == "6_final"} {
  set ::clock_tree_built 1
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# write_timing_model counts a port's driving cell into every arc, so the
# views are written without drivers. A driver's input edge is the edge that
# the top delivers at the pin, and the view is characterized with it there.
# The constraints give the scan ports a driver without an edge, and the view
# then took an ideal edge: on the final top of commit 8b475af flat setup on
# scan_in read up to 77.2 ps below the view's at SS, with edges up to 202 ps.
# Those ports reach the tile through the top's repeaters as well, so their
# slow edge is ABSTRACT_INPUT_EDGE, the edge that the top guarantees at every
# tile input; their fast edge stays ideal, which reads hold early.
set ::abstract_unedged {}
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {
  set range {}
  set edge ""
  for {set index 0} {$index < [llength $args] - 1} {incr index} {
    switch -- [lindex $args $index] {
      -min - -max {
        lappend range [lindex $args $index]
      }
      -input_transition_rise {
        set edge [lindex $args [incr index]]
      }
    }
  }
  if {$edge ne ""} {
    set_input_transition {*}$range $edge [lindex $args end]
  } else {
    lappend ::abstract_unedged [lindex $args end]
  }
}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
if {[llength $::abstract_unedged] == 0} {
  error "abstract: the constraints name no driver without an edge"
}
foreach ports $::abstract_unedged {
  puts "abstract: [llength $ports] inputs at a $::env(ABSTRACT_INPUT_EDGE) ps slow edge"
  set_input_transition -max $::env(ABSTRACT_INPUT_EDGE) $ports
}

# The port budgets count from the mean clock arrival, so the parasitics come
# before the constraints, and again after their loads.
if {$source == "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
