# The top's ECO route, and a second round for what it leaves.
# The detailed router is not repeatable here: two routes of the same placed
# tile at six threads ended one with none and one with two violations, each
# between VDD and a clock leaf on M4. A route that ends with violations
# takes the signal and clock nets named in them off, routes them globally
# and in detail again, and stops only if violations remain after that.
if {[catch {source $::env(PROJECT_ROOT)/eco/route_touched.tcl} message]} {
  if {![string match "eco route: * routing violations left*" $message] || ![design_is_routed]} {
    error $message
  }
  puts "eco tile route: $message"
  set report [open $::env(REPORTS_DIR)/eco_drc.rpt]
  set names {}
  foreach {line name} [regexp -all -inline {net:(\S+)} [read $report]] {
    lappend names $name
  }
  close $report
  set again {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend again $name
  }
  if {[llength $again] == 0} {
    error "eco tile route: no signal net among the violations"
  }
  puts "eco tile route: [llength $again] nets routed again: [join $again]"
  set record [open $::env(RESULTS_DIR)/routed_again.txt w]
  puts $record [join [lmap name $again {string map {\\ {}} $name}] \n]
  close $record

  set start [clock milliseconds]
  global_route -verbose
  phase "second global route" $start
  set start [clock milliseconds]
  detailed_route {*}$route_args
  phase "second detailed route" $start
  set report [open $::env(REPORTS_DIR)/eco_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
  if {$markers > 0 || ![design_is_routed]} {
    error "eco tile route: $markers routing violations left after the second round (eco_drc.rpt), or nets left open"
  }
  write_def $::env(RESULTS_DIR)/eco_routed.def
}
