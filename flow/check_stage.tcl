source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

set failures {}
set block [ord::get_db_block]

# constraints that match nothing
# The flow's own constraints come first, and the endpoints are judged by them
# before the modes' files are read over them.
foreach sdc $::env(CHECK_SDC) {
  if {[catch {tee -quiet -variable messages [list read_sdc $sdc]} error]} {
    lappend failures "[file tail $sdc]: $error"
    continue
  }
  foreach line [split $messages \n] {
    if {[regexp {WARNING STA|ERROR} $line]} {
      lappend failures "[file tail $sdc]: $line"
    }
  }

  # unconstrained endpoints, once the chains are stitched
  if {$sdc == [lindex $::env(CHECK_SDC) 0] && $::env(CHECK_STAGE) != "2_floorplan"} {
    tee -quiet -variable messages {check_setup -verbose}
    foreach line [split [string trim $messages] \n] {
      if {$line != ""} {
        lappend failures "check_setup: $line"
      }
    }
  }
}

# legal placement
if {$::env(CHECK_STAGE) != "2_floorplan"} {
  if {[catch {tee -quiet -variable messages {check_placement -verbose}} error]} {
    lappend failures "check_placement: $error"
  }
  foreach line [split [string trim $messages] \n] {
    if {[regexp {ERROR|violation} $line]} {
      lappend failures "check_placement: $line"
    }
  }
}

# hardened blocks inside the die, fixed, and apart
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "[$macro getName] lies outside the die"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$macro getName] is [$macro getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "[$macro getName] overlaps [$other getName]"
    }
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {tee -variable messages [list check_power_grid -net $net]} error]} {
    lappend failures "check_power_grid $net: $error, see the log"
  } elseif {[regexp {WARNING|ERROR} $messages]} {
    lappend failures "check_power_grid $net: [string trim $messages]"
  }
}

set report [open $::env(REPORTS_DIR)/$::env(CHECK_STAGE)_check.txt w]
foreach failure $failures {
  puts $report $failure
}
close $report
if {[llength $failures]} {
  puts [join [lrange $failures 0 29] \n]
  error "$::env(CHECK_STAGE): [llength $failures] check failures, listed in $::env(REPORTS_DIR)/$::env(CHECK_STAGE)_check.txt"
}
puts "$::env(CHECK_STAGE): constraints, supplies[expr {$::env(CHECK_STAGE) != "2_floorplan" ? ", endpoints and placement" : ""}] pass"
