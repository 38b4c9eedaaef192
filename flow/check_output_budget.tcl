# Soft-output budget against the clock at the core_clk pin. The sign-off
# command counts port budgets from the registers' mean clock arrival, which
# hides the insertion delay that the FEC across the channel sees, so this
# check adds it: llr_* must leave within 1,111 - 560 - 33 ps of the edge at the
# pin, and the output rank's branch of the tree may take at most
# INSERTION_LIMIT_PS of that (late derate included). The same sum at the
# balanced insertion of the tile registers is printed for comparison.
source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/snook_sod_func.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set limit $::env(INSERTION_LIMIT_PS)
set balanced $::env(BALANCED_INSERTION_PS)
set derate 1.05

set ports [get_ports llr_*]
if {[llength $ports] != 416} {
  puts "check_output_budget: expected 416 llr_* ports, found [llength $ports]"
  exit 1
}

set worst 1e9
set worst_port ""
foreach port $ports {
  set ends [find_timing_paths -to $port -path_delay max]
  if {[llength $ends] != 1} {
    puts "check_output_budget: [get_full_name $port] has [llength $ends] timed paths"
    exit 1
  }
  set slack [get_property [lindex $ends 0] slack]
  if {$slack < $worst} {
    set worst $slack
    set worst_port [get_full_name $port]
  }
}

set at_limit [expr {$worst - $derate * $limit}]
set at_balanced [expr {$worst - $derate * $balanced}]
puts [format "llr_* worst slack with an ideal clock: %.1f ps at %s" $worst $worst_port]
puts [format "with the output rank at the insertion limit of %s ps: %.1f ps" $limit $at_limit]
puts [format "with the output rank balanced to the tiles (%s ps): %.1f ps" $balanced $at_balanced]
if {$at_limit < 0} {
  puts "check_output_budget: FAIL, llr_* misses its budget at the insertion limit"
  exit 1
}
puts "check_output_budget: PASS"
