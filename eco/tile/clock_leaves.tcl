# Clock leaves after the tile's ECO route
#
# The ECO routes again every signal net near a new cell, and some of those
# run beside the register file's clock leaves. The leaves' own wiring stays
# as released, but the coupling along them moves: on the first routed ECO,
# the far sinks of two leaves read up to 1.4 ps more edge at TT, and a scan
# path captured on one of them lost 0.8 ps of hold at every corner.
#
# The fix changes no wire. A leaf driver whose sinks read a clock edge above
# the released tile's worst, or that clocks a hold endpoint below the
# released tile's worst slack, takes its SLVT twin, which has the same
# footprint and pins: its edge is faster and its sinks' clock comes earlier.
#
# LEAVES_STEP = measure: one corner and one mode a session (the corners'
#   clock edges must not mix), run by eco/tile/clock_leaves.sh. Writes LEAVES_OUT: a line for each clock sink
#   over LEAVES_SLEW_PS (where set) and each hold endpoint under
#   LEAVES_HOLD_PS, with the leaf driver, and a last line "done" with the
#   counts, so that a session that stopped early reads as failed.
# LEAVES_STEP = swap: inside the flow's session on the ECO's database; reads
#   every LEAVES_LISTS file, gives each named driver its SLVT twin, and
#   writes the ECO's database, DEF, netlist and parasitics again.
set step $::env(LEAVES_STEP)

# names as the timer prints them, which the database keeps with escapes
proc instances_by_name {block} {
  set found {}
  foreach inst [$block getInsts] {
    dict set found [string map {\\ {}} [$inst getName]] $inst
  }
  return $found
}

proc leaf_driver {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    error "clock leaves: [get_full_name $pin] is not an instance pin"
  }
  set drivers {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [string map {\\ {}} [[$other getInst] getName]]
    }
  }
  if {[llength $drivers] != 1} {
    error "clock leaves: the clock net of [get_full_name $pin] has drivers {$drivers}"
  }
  return [lindex $drivers 0]
}

if {$step eq "measure"} {
  suppress_message STA 1212
  foreach lib $::env(LEAVES_LIBS) {
    read_liberty $lib
  }
  # The kit's Liberty counts in ps, and every bound here is in ps.
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "clock leaves: time unit [sta::unit_scale time] s, not 1 ps"
  }
  read_db $::env(LEAVES_ODB)
  read_spef $::env(LEAVES_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(LEAVES_SDC)
  set_propagated_clock [all_clocks]
  set label "$::env(LEAVES_CORNER) $::env(LEAVES_MODE)"
  set out [open $::env(LEAVES_OUT).new w]

  set holds 0
  set bound $::env(LEAVES_HOLD_PS)
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound] {
    if {![$end is_check]} {
      continue
    }
    set slack [expr {1e12 * [$end slack]}]
    if {$slack >= $bound} {
      continue
    }
    set clock_pin [[$end target_clk_path] pin]
    puts $out [format "hold %s %.3f %s %s" $label $slack [get_full_name [$end pin]] [leaf_driver $clock_pin]]
    incr holds
  }

  set sinks 0
  set edges 0
  if {[info exists ::env(LEAVES_SLEW_PS)]} {
    foreach pin [all_registers -clock_pins] {
      set edge [get_property $pin slew_max]
      incr sinks
      if {$edge > $::env(LEAVES_SLEW_PS)} {
        puts $out [format "slew %s %.3f %s %s" $label $edge [get_full_name $pin] [leaf_driver $pin]]
        incr edges
      }
    }
    if {$sinks == 0} {
      error "clock leaves: $label: no clock sink found"
    }
  }
  puts $out "done $label: $holds hold endpoints under $bound ps, $edges of $sinks clock sinks over\
    [expr {[info exists ::env(LEAVES_SLEW_PS)] ? "$::env(LEAVES_SLEW_PS) ps" : "no bound"}]"
  close $out
  file rename -force $::env(LEAVES_OUT).new $::env(LEAVES_OUT)
  exit
}

if {$step ne "swap"} {
  error "clock leaves: LEAVES_STEP is $step, not measure or swap"
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set by_name [instances_by_name $block]
set drivers {}
foreach path $::env(LEAVES_LISTS) {
  set text [open $path]
  set lines [split [string trim [read $text]] \n]
  close $text
  if {![string match "done *" [lindex $lines end]]} {
    error "clock leaves: $path ends without its done line"
  }
  foreach line [lrange $lines 0 end-1] {
    if {[lindex $line 0] ni {hold slew}} {
      error "clock leaves: $path: unread line: $line"
    }
    dict lappend drivers [lindex $line end] "[lindex $line 0] [lrange $line 1 3] [lindex $line 4]"
  }
}
dict for {name reasons} $drivers {
  if {![dict exists $by_name $name]} {
    error "clock leaves: no instance $name"
  }
  set inst [dict get $by_name $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF\w+_ASAP7_75t)_(L|R)$} $master -> stem]} {
    error "clock leaves: $name is $master, which is no LVT or RVT buffer"
  }
  set twin [[ord::get_db] findMaster ${stem}_SL]
  if {$twin eq "NULL"} {
    error "clock leaves: $master has no SLVT twin"
  }
  puts "clock leaves: $name $master -> ${stem}_SL for [llength $reasons] sinks, first: [lindex $reasons 0]"
  $inst swapMaster $twin
}
puts "clock leaves: [dict size $drivers] leaf drivers take their SLVT twin"

set stem $::env(RESULTS_DIR)/6_final
orfs_write_db $stem.odb
write_def $stem.def
write_verilog $stem.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
set record [open $::env(RESULTS_DIR)/clock_leaves.txt.new w]
dict for {name reasons} $drivers {
  puts $record "$name\t[llength $reasons]\t[lindex $reasons 0]"
}
close $record
