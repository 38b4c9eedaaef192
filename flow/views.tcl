# One corner a session: with several loaded, every view gets the slow
# corner's clock to output, which hides hold at the next level.
set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set stem $out/${level}_$corner

# the kit's output-pin timing groups
suppress_message STA 1212

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(VIEWS_ODB) holds [$block getName], not $level"
}

# parasitics
# The kit has one set of extraction rules, so every corner is extracted with
# the same nominal rules and differs from the others in its cells alone.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $stem.spef
file delete $level.totCap
read_spef $stem.spef

# constraints
# write_timing_model counts a port's driving cell into every arc, so the
# views are written from the constraints without drivers. A driver's input
# edge stays as the port's edge, as in the flow's views (flow/abstract.tcl),
# and where VIEWS_INPUT_EDGE is set, inputs whose driver has no edge take it
# as their slow edge. The port budgets count from the mean clock arrival, so
# the parasitics come before the constraints, and again after their loads.
set ::clock_tree_built 1
set ::drivers {}
set ::unedged {}
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {
  lappend ::drivers $args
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
    lappend ::unedged [lindex $args end]
  }
}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
if {[info exists ::env(VIEWS_INPUT_EDGE)]} {
  if {[llength $::unedged] == 0} {
    error "$level $corner: the constraints name no driver without an edge"
  }
  foreach ports $::unedged {
    set_input_transition -max $::env(VIEWS_INPUT_EDGE) $ports
  }
}
read_spef $stem.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# every loaded net annotated
# Drivers without parasitics may stand only where nothing listens (dummy
# clock loads, unused input bits); a partly annotated net means that the
# SPEF and the netlist disagree on names.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers\.\n((?:[^\n]*\n){0,6})} $annotation -> partial first] || $partial != 0} {
  error "$level $corner: $partial drivers have parasitics on part of their net, first:\n$first"
}
regexp {Found \d+ unannotated drivers\.\n(.*)Found} $annotation -> unannotated
foreach name [split [string trim $unannotated] "\n"] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
  } else {
    set net [get_nets -quiet [get_name [get_ports $name]]]
  }
  if {$net ne "NULL" && $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    error "$level $corner: $name drives loads without parasitics"
  }
}

# timing model
write_timing_model -library_name ${level}_$corner $stem.lib

# reference arrival and port skew
# Measured in the functional mode with the tiles left out, as the port
# budgets count them: the mean clock arrival at the level's own registers,
# and the largest distance of a port register's arrival from that mean.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set port_registers {}
set inputs [all_inputs -no_clocks]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if {[$end is_check] && ![$end is_path_delay]} {
    dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {[$pin is_top_level_port]} continue
  dict set port_registers [get_full_name $pin] 1
}

proc clock_figures {frame} {
  global level corner port_registers
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set figures {}
  foreach clock [lmap object [all_clocks] {get_name $object}] {
    if {![dict exists $arrivals $clock]} {
      error "$clock reaches no register of $level"
    }
    set mean [mean_clock_arrival $clock]
    set skew 0.0
    set worst ""
    set count 0
    dict for {pin times} [dict get $arrivals $clock] {
      set name [get_full_name $pin]
      if {![dict exists $port_registers $name]} continue
      incr count
      set arrival [sta::time_sta_ui [lindex [dict values $times] 0]]
      if {abs($arrival - $mean) > $skew} {
        set skew [expr {abs($arrival - $mean)}]
        set worst $name
      }
    }
    if {$count == 0} {
      error "$clock has no port register in $level"
    }
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    dict set figures $source [list $mean $skew $count]
    puts [format "%s %s, %s: reference arrival %.1f ps, port skew %.1f ps over %d port registers (%s)" \
      $corner $clock $frame $mean $skew $count $worst]
  }
  return $figures
}

# The timing model takes the edge that the constraints give the clock pin,
# ideal where they give none, and so do these figures and the output times.
set at_pin [clock_figures "the model's edge at the pin"]

# clock to output
# The timing model keeps one clock-to-output arc, from the late path and
# without derates, so the derated early and late times that the next level
# needs are written beside the view.
set outputs {}
foreach side {min max} {
  foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set port [get_full_name [$end pin]]
    dict set outputs $port clock [get_name [$end target_clk]]
    dict set outputs $port $side [format %.2f [sta::time_sta_ui [$end data_arrival_time]]]
  }
}
set file [open ${stem}_outputs.csv w]
puts $file "port,clock,early_ps,late_ps"
foreach port [lsort -dictionary [lmap object [all_outputs] {get_full_name $object}]] {
  if {![dict exists $outputs $port min] || ![dict exists $outputs $port max]} {
    error "$level $corner: no timed path to $port"
  }
  puts $file [join [list $port [dict get $outputs $port clock] [dict get $outputs $port min] [dict get $outputs $port max]] ,]
}
close $file

# input to register
# The model's setup and hold are not derated either. Each input's worst check
# on each clock is written as setup and hold at the pin: the path from the
# pin with the register's setup or hold time, against the capture clock's
# arrival. Inputs bounded by a maximum delay (the resets) have no check.
set input_times {}
foreach port [all_inputs -no_clocks] {
  foreach side {max min} kind {setup hold} {
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {![$end is_check] || [$end is_path_delay]} continue
      set through [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      if {$kind == "setup"} {
        set time [expr {$through + [$end margin] - [$end target_clk_delay]}]
      } else {
        set time [expr {[$end target_clk_delay] + [$end margin] - $through}]
      }
      set key [list [get_full_name $port] [get_name [$end target_clk]]]
      set time [sta::time_sta_ui $time]
      if {![dict exists $input_times $key $kind] || $time > [dict get $input_times $key $kind]} {
        dict set input_times $key $kind $time
      }
    }
  }
}
set file [open ${stem}_inputs.csv w]
puts $file "port,clock,setup_ps,hold_ps"
foreach key [lsort -dictionary [dict keys $input_times]] {
  set row $key
  foreach kind {setup hold} {
    lappend row [expr {[dict exists $input_times $key $kind] ? [format %.2f [dict get $input_times $key $kind]] : ""}]
  }
  puts $file [join $row ,]
}
close $file
if {![dict size $input_times]} {
  error "$level $corner: no input reaches a register check"
}

# The same figures with the constraints' drivers are those of the sign-off,
# which times the level with them.
foreach arguments $::drivers {
  set_driving_cell {*}$arguments
}
set driven [clock_figures "the constraints' drivers"]

# Liberty has no attribute for these figures, so they stand on each clock
# pin as attributes that the library defines.
set file [open $stem.lib]
set text [read $file]
close $file
set names {reference_clock_arrival port_skew port_registers driven_reference_clock_arrival driven_port_skew}
set defines [join [lmap name $names {
  format "  define (%s, pin, %s);\n" $name [expr {$name eq "port_registers" ? "integer" : "float"}]
}] ""]
set note "reference_clock_arrival: mean clock arrival at the level's own registers for the model's edge at this pin, the constraints' edge or an ideal one where they give none (ps); port_skew: largest distance of a port register's arrival from that mean (ps); driven_*: the same with the drivers of the constraints; run: $::env(VIEWS_RUN)"
if {![regsub {comment\s*: "";\n} $text "comment : \"$note\";\n$defines" text]} {
  error "no library comment in $stem.lib"
}
dict for {source values} $at_pin {
  lassign $values mean skew count
  lassign [dict get $driven $source] driven_mean driven_skew
  set at [string first "pin(\"$source\")" $text]
  set direction "direction : input;\n"
  if {$at < 0 || [set at [string first $direction $text $at]] < 0} {
    error "no clock pin $source in $stem.lib"
  }
  set at [expr {$at + [string length $direction]}]
  set attributes ""
  foreach name $names value [list $mean $skew $count $driven_mean $driven_skew] {
    if {$name ne "port_registers"} {
      set value [format %.2f $value]
    }
    append attributes "      $name : $value;\n"
  }
  set text [string range $text 0 [expr {$at - 1}]]$attributes[string range $text $at end]
}
set file [open $stem.lib w]
puts -nonewline $file $text
close $file

# abstract and netlist
# Both are the same at every corner, so the slow session writes them. Cells
# without signal pins (fill, decap, taps) stay out of the netlist.
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set term
      }]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$level.v
}
