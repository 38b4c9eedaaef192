# The slow corner alone is loaded, so that every figure below is at SS.
source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(REPORT_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set out [open $report w]

# size and flavours
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set blocks 0.0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set blocks [expr {$blocks + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
# hardened blocks take their own area out of the core
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron - $blocks}]
puts $out "cells $cells"
puts $out [format "cell area %.1f um2, core %.3f x %.3f um, utilization %.3f" $area \
  [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}] [expr {$area / $core_area}]]
dict for {flavour count} $flavours {
  puts $out [format "%-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# setup at the slow corner
tee -quiet -variable text {report_worst_slack -max -digits 1}
puts $out [string trim $text]
tee -quiet -variable text {report_tns -max -digits 1}
puts $out [string trim $text]
tee -quiet -variable text {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1}
puts $out [string trim $text]
tee -quiet -variable text {report_checks -path_delay max -fields {fanout capacitance slew} -digits 1}
puts $out [string trim $text]
close $out

puts [exec head -40 $report]
