# The nets that the router wrote come back from its DEF into the placed ECO's
# database, which keeps the netlist's hierarchy that a DEF loses. The result
# is written as the ECO's database, DEF, netlist and parasitics, and timed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_placed.odb start.sdc
# The fill placed after the repeaters still needs its supply pins tied.
global_connect
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set record [open $::env(RESULTS_DIR)/routed_nets.txt]
set touched [split [string trim [read $record]] \n]
close $record

# DEF wiring of the touched nets
# Each ROUTED or NEW starts a path on its layer; a point may repeat the last
# coordinate as *, a via name places that via at the last point, and RECT
# adds a patch around it.
proc wiring_tokens {path touched} {
  set nets [dict create]
  set text [open $path]
  set inside 0
  set name ""
  while {[gets $text line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set inside 1
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*- (\S+)} $line -> found]} {
      set name [string map {\\ {}} $found]
      set wanted [expr {[lsearch -exact $touched $name] >= 0}]
      continue
    }
    if {$wanted} {
      dict lappend nets $name {*}[string map {( " ( " ) " ) "} $line]
    }
  }
  close $text
  return $nets
}

proc encode_net {net tokens} {
  set tech [[ord::get_db] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set paths 0
  set x ""
  set y ""
  for {set i 0} {$i < [llength $tokens]} {incr i} {
    set token [lindex $tokens $i]
    switch -- $token {
      + {
        incr i
        set keyword [lindex $tokens $i]
        if {$keyword in {ROUTED FIXED}} {
          incr i
          $encoder newPath [$tech findLayer [lindex $tokens $i]] ROUTED
          incr paths
        } elseif {$keyword eq "USE"} {
          incr i
        } else {
          error "eco final: [$net getName]: unexpected + $keyword"
        }
      }
      NEW {
        incr i
        $encoder newPath [$tech findLayer [lindex $tokens $i]] ROUTED
        incr paths
      }
      ( {
        set end [lsearch -start $i -exact $tokens )]
        set values [lrange $tokens [expr {$i + 1}] [expr {$end - 1}]]
        set i $end
        lassign $values next_x next_y extension
        if {$next_x ne "*"} {
          set x $next_x
        }
        if {$next_y ne "*"} {
          set y $next_y
        }
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      }
      RECT {
        set end [lsearch -start $i -exact $tokens )]
        $encoder addRect {*}[lrange $tokens [expr {$i + 2}] [expr {$end - 1}]]
        set i $end
      }
      TAPER {
      }
      {;} {
      }
      default {
        set via [$tech findVia $token]
        if {$via eq "NULL"} {
          error "eco final: [$net getName]: unknown token $token"
        }
        $encoder addTechVia $via
      }
    }
  }
  $encoder end
  return $paths
}

set wiring [wiring_tokens $::env(RESULTS_DIR)/eco_routed.def $touched]
# the DEF's names without the escapes that the database keeps
set unescaped {}
foreach net [$block getNets] {
  dict set unescaped [string map {\\ {}} [$net getName]] $net
}
foreach name $touched {
  set net NULL
  if {[dict exists $unescaped $name]} {
    set net [dict get $unescaped $name]
  }
  if {$net eq "NULL" || ![dict exists $wiring $name]} {
    error "eco final: no routed wiring of $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set tokens [dict get $wiring $name]
  set start [lsearch -exact $tokens +]
  while {$start >= 0 && [lindex $tokens [expr {$start + 1}]] ni {ROUTED FIXED}} {
    set start [lsearch -start [expr {$start + 1}] -exact $tokens +]
  }
  if {$start < 0} {
    error "eco final: $name has no wiring in the router's DEF"
  }
  encode_net $net [lrange $tokens $start end]
}
puts "eco final: wiring of [llength $touched] routed nets read back"

if {![design_is_routed]} {
  error "eco final: nets left open"
}
check_placement
set stem $::env(RESULTS_DIR)/6_final
orfs_write_db $stem.odb
write_def $stem.def
write_verilog $stem.v -remove_cells [find_physical_only_masters]
write_sdc -no_timestamp $stem.sdc

# parasitics and timing on the ECO's wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stem.spef
}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "eco final: %s: setup %.1f ps, hold %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

# tile inputs after the ECO
set worst 0.0
set worst_pin ""
set over 0
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set edge [get_property $pin slew_max]
    incr count
    if {$edge > 256.0} {
      incr over
    }
    if {$edge > $worst} {
      set worst $edge
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$count > 0} {
  puts [format "eco final: worst edge at %d tile inputs %.1f ps at %s, %d over 256 ps" $count $worst $worst_pin $over]
}
foreach inst [$block getInsts] {
  if {[string match tile_input_repeater_* [$inst getName]]} {
    puts [format "eco final: %s input edge %.1f ps" [$inst getName] [get_property [get_pins [$inst getName]/A] slew_max]]
  }
}
