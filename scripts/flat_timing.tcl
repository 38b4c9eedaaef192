set out $::env(FLAT_OUT)
set project $::env(FLAT_PROJECT)
set runs {}
foreach design {snook_sod snook_tile} {
  foreach mode {func shift} {
    foreach corner {slow fast} {
      lappend runs [list $design $mode $corner]
    }
  }
}
if {[info exists ::env(FLAT_RUNS)] && $::env(FLAT_RUNS) ne ""} {
  set runs $::env(FLAT_RUNS)
}

# The worst path that starts and ends at registers inside the tiles, as slack,
# startpoint and endpoint, for comparison with the tile timed alone.
proc inside_tile {side flat} {
  set starts {}
  set ends {}
  foreach pin [all_registers -clock_pins] {
    if {!$flat || [string match {g_tile*} [get_full_name $pin]]} {
      lappend starts $pin
    }
  }
  foreach pin [all_registers -data_pins] {
    if {!$flat || [string match {g_tile*} [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  set worst {}
  foreach path [find_timing_paths -from $starts -to $ends -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}]
}

# The port budgets of the top count from the mean clock arrival over its own
# registers, as in the top's timing with the tile's views. Flat, the sign-off
# helper's mean would take in every tile register, so its at_mean_arrival is
# replaced as soon as an SDC sources the helper, and both means are recorded.
proc own_reference {clock} {
  global references
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set top [sta::top_instance]
  set times {}
  dict for {pin corners} $pins {
    if {[[$pin instance] parent] eq $top} {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
  }
  if {![dict size $times]} {
    error "$name reaches no register of the top's own"
  }
  set own [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]

  # register nearest the own mean, ties to the first name
  set best {}
  dict for {pin corners} $pins {
    if {[[$pin instance] parent] ne $top} {
      continue
    }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $own $corner]))}]
    }
    set label [get_full_name $pin]
    if {![llength $best] || $off < [lindex $best 0] || ($off == [lindex $best 0] && [string compare $label [lindex $best 1]] < 0)} {
      set best [list $off $label $pin [dict get $rising $name]]
    }
  }
  if {![llength $best]} {
    error "$name reaches every register of the top's own inverted"
  }
  lassign $best off label pin arrival
  dict for {corner time} $own {
    lappend references [format "reference %s %s %d %.1f %d %.1f %.1f %s" $name $corner \
      [dict size $pins] [sta::time_sta_ui [dict get $means $corner]] [llength [dict get $times $corner]] \
      [sta::time_sta_ui $time] [sta::time_sta_ui [dict get $arrival $corner]] $label]
  }
  return [list -clock $name -reference_pin $pin]
}

proc helper_reference {} {
  expr {[info procs ::at_mean_arrival] ne "" && [info body ::at_mean_arrival] ne {own_reference $clock}}
}

proc swap_reference {args} {
  if {[helper_reference]} {
    proc ::at_mean_arrival {clock} {own_reference $clock}
  }
}

# {endpoint {side slack start}} from the slack rows of the top's timing with
# the tile's views, in ns; the file must end with its end row.
proc view_slacks {file} {
  set slacks {}
  set ended 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "slack"} {
      if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
        close $stream
        error "unparsed row '$line' in $file"
      }
      lassign $fields kind side role port slack end start
      if {![dict exists $slacks $side $end] || $slack < [lindex [dict get $slacks $side $end] 0]} {
        dict set slacks $side $end [list $slack $start]
      }
    } elseif {[lindex $fields 0] eq "end"} {
      set ended 1
    }
  }
  close $stream
  if {!$ended} {
    error "$file stops before its end row"
  }
  foreach side {max min} {
    if {![dict exists $slacks $side]} {
      error "$file has no $side slack rows"
    }
  }
  return $slacks
}

# worst slack of the paths through a tile input, and the load inside where it is
proc through_slack {pin side} {
  set net [get_nets -quiet [get_full_name $pin]]
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {![llength $loads]} {
    error "no load inside [get_full_name $pin]"
  }
  set worst {INF {}}
  foreach load $loads {
    if {[sta::is_clock $load]} {
      continue
    }
    set slack [get_property $load slack_$side]
    if {$slack ne "INF" && ([lindex $worst 0] eq "INF" || $slack < [lindex $worst 0])} {
      set worst [list $slack $load]
    }
  }
  return $worst
}

proc path_ends {path} {
  list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# The worst paths from the top into the tiles and back, each with the slack on
# the same endpoint of the top timed with the tile's views when that run's
# figures are given. The tile's input pin is the endpoint there.
proc boundary {report detail tiles mode corner} {
  set top [sta::top_instance]
  set tile_pins {}
  set inputs {}
  set outputs {}
  set outer {}
  foreach pin [get_pins -of_objects $tiles] {
    dict set tile_pins [get_full_name $pin] $pin
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
      dict set outer [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
  }
  set own_pins {}
  set own_ends [all_outputs]
  foreach port $own_ends {
    dict set own_pins [get_full_name $port] $port
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name != snook_tile" *] -filter "direction == input"] {
    dict set own_pins [get_full_name $pin] $pin
  }
  foreach pin [all_registers -data_pins] {
    if {[[$pin instance] parent] eq $top} {
      lappend own_ends $pin
    }
  }
  # A top register that a tile also feeds counts as a path out of a tile
  # (plan, flat timing), whichever start its worst path in the view run has.
  set fed {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    dict set fed [get_full_name $pin] 1
  }
  if {![dict size $fed]} {
    puts $report "problem no endpoint in the fan-out of the tiles' outputs"
  }
  # A top register reached from an input that also drives tile inputs
  # (scan_en and test_mode, timed in shift) counts as a path into a tile:
  # the tiles' pins load the nets that it shares, so the view's pin model
  # sets its delay too.
  set shared {}
  foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[[$pin instance] parent] ni [list NULL $top]} {
        dict set shared [get_full_name $port] 1
        break
      }
    }
  }

  set views {}
  if {[info exists ::env(FLAT_VIEW)] && $::env(FLAT_VIEW) ne ""} {
    set file $::env(FLAT_VIEW)/timing/$mode/[dict get {slow SS fast FF} $corner]/sta.tsv
    if {[catch {view_slacks $file} views]} {
      puts $report "problem $views"
      set views {}
    }
  }

  foreach side {max min} {
    # into the tiles
    set through {}
    set ranked {}
    foreach pin $inputs {
      if {[catch {through_slack $pin $side} worst]} {
        puts $report "problem $worst"
        continue
      }
      lassign $worst slack load
      dict set through [get_full_name $pin] $worst
      if {$slack ne "INF"} {
        lappend ranked [list [get_full_name $pin] $slack $load]
      }
    }
    foreach item [lrange [lsort -real -index 1 $ranked] 0 4] {
      lassign $item label slack load
      set worst {}
      foreach path [find_timing_paths -through $load -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {![llength $worst] || [get_property $path slack] < [lindex $worst 0]} {
          set worst [list [get_property $path slack] {*}[path_ends $path]]
        }
      }
      if {![llength $worst]} {
        puts $report "problem no $side path through $label"
        continue
      }
      set view -
      if {[dict exists $views $side $label]} {
        set view [format %.1f [expr {[lindex [dict get $views $side $label] 0] * 1000}]]
      }
      puts $report [format "boundary %s into %.1f %s %s %s %s" $side $slack $view $label {*}[lrange $worst 1 2]]
    }

    # out of the tiles
    set paths [find_timing_paths -through $outputs -to $own_ends -path_delay $side \
      -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
    foreach path [lrange $paths 0 4] {
      lassign [path_ends $path] start end
      set label -
      set inside 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[[$pin instance] parent] ni [list NULL $top]} {
          set inside 1
        } elseif {$inside} {
          set net [get_full_name [get_nets -of_objects $pin]]
          if {[dict exists $outer $net]} {
            set label [dict get $outer $net]
          }
          set inside 0
        }
      }
      if {$label eq "-"} {
        puts $report "problem no tile output found on the path from $start to $end"
      }
      set view -
      if {[dict exists $views $side $end]} {
        set view [format %.1f [expr {[lindex [dict get $views $side $end] 0] * 1000}]]
      }
      puts $report [format "boundary %s out %.1f %s %s %s %s" $side [get_property $path slack] $view $label $start $end]
    }

    # every endpoint of the view run
    if {![dict exists $views $side]} {
      continue
    }
    set stats {}
    set missing {}
    dict for {end entry} [dict get $views $side] {
      lassign $entry view start
      set edge -
      if {[dict exists $through $end]} {
        set category into
        lassign [dict get $through $end] flat load
        if {$load ne ""} {
          set edge [format %.1f [get_property $load slew_$side]]
        }
      } elseif {[dict exists $own_pins $end]} {
        set category [expr {[dict exists $tile_pins $start] || [dict exists $fed $end] ? "out" :
          ([dict exists $shared $start] ? "into" : "top")}]
        set flat [get_property [dict get $own_pins $end] slack_$side]
      } else {
        lappend missing $end
        continue
      }
      if {![dict exists $stats $category]} {
        dict set stats $category {0 0 {} {} - -}
      }
      lassign [dict get $stats $category] count open low high worst lowest
      incr count
      if {$flat eq "INF"} {
        incr open
        puts $detail [format "%s %s %s INF %.1f - %s" $side $category $end [expr {$view * 1000}] $edge]
      } else {
        set difference [expr {$flat - $view * 1000}]
        puts $detail [format "%s %s %s %.1f %.1f %.1f %s" $side $category $end $flat [expr {$view * 1000}] $difference $edge]
        if {$low eq "" || $difference < $low} {
          set low $difference
          set lowest $end
        }
        if {$high eq "" || $difference > $high} {
          set high $difference
        }
        if {abs($difference) >= max(abs($low), abs($high))} {
          set worst $end
        }
      }
      dict set stats $category [list $count $open $low $high $worst $lowest]
    }
    if {[llength $missing]} {
      puts $report "problem [llength $missing] $side endpoints of the view run are not in the flat design, such as [lindex $missing 0]"
    }
    foreach category {top out into} {
      if {![dict exists $stats $category]} {
        puts $report "problem no $side endpoint of the view run in the group $category"
        continue
      }
      lassign [dict get $stats $category] count open low high worst lowest
      if {$low eq ""} {
        puts $report "problem no constrained $side endpoint flat in the group $category"
        continue
      }
      puts $report [format "agreement %s %s %d %d %.3f %.3f %s %s" $side $category $count $open $low $high $worst $lowest]
    }
  }
}

proc session {design mode corner} {
  global out project
  foreach lib $::env(FLAT_[string toupper $corner]_LIBS) {
    read_liberty $lib
  }

  # netlists
  # The tile is linked from its own routed netlist, not from its timing view,
  # so that its registers, tree and parasitics are timed in place.
  read_verilog $::env(FLAT_TILE_NETLIST)
  if {$design eq "snook_sod"} {
    read_verilog $::env(FLAT_TOP_NETLIST)
  }
  link_design $design

  # parasitics
  # The top's SPEF goes first. The tiles' networks are then stitched to it at
  # their ports, while in the other order every net that a tile drives out
  # keeps only its own part and loses the top's wire.
  set tiles {}
  if {$design eq "snook_sod"} {
    read_spef $::env(FLAT_TOP_SPEF)
    set tiles [get_cells -filter "ref_name == snook_tile" *]
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
    }
  } else {
    read_spef $::env(FLAT_TILE_SPEF)
  }

  # constraints on the built tree
  global references
  set references {}
  set ::clock_tree_built 1
  if {[llength $tiles]} {
    trace add execution source leave swap_reference
  }
  read_sdc $project/constraints/${design}_${mode}.sdc
  if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    read_sdc $::env(FLAT_EXTRA_SDC)
  }
  if {[llength $tiles]} {
    trace remove execution source leave swap_reference
    if {[helper_reference]} {
      error "the port reference over the top's own registers was not put in place"
    }
  }
  set_propagated_clock [all_clocks]

  set name ${design}_${mode}_${corner}
  set report [open $out/$name.txt w]
  puts $report "tiles [llength $tiles]"
  foreach line $references {
    puts $report $line
  }

  # annotation
  # Drivers without loads (clock-tree dummy loads, unread port bits) carry no
  # network and are not counted.
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set file [open $out/${name}_annotation.rpt w]
  puts $file $annotation
  close $file
  set section ""
  set loaded 0
  set partial 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
      if {$section eq "partial"} {
        incr partial
      } elseif {[has_loads $driver]} {
        incr loaded
      }
    } elseif {$line ne "" && ($section eq "" || ![regexp {^  \S+$} $line])} {
      puts $report "unparsed annotation line '$line'"
    }
  }
  if {$section eq ""} {
    puts $report "unparsed annotation report"
  }
  puts $report "annotation $loaded $partial"

  # slack
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set count [sta::endpoint_violation_count $side]
    puts $report [format "slack %s %.1f %.1f %d" $side $worst $total $count]
    set inside [inside_tile $side [llength $tiles]]
    if {[llength $inside]} {
      puts $report [format "inside %s %.1f %s %s" $side {*}$inside]
    }
  }
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > $out/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > $out/${name}_hold.rpt

  # paths across the tile boundary
  if {[llength $tiles]} {
    set detail [open $out/${name}_view.txt w]
    puts $detail "check group endpoint flat_ps view_ps difference_ps edge_ps"
    boundary $report $detail $tiles $mode $corner
    close $detail
    set boundary [get_pins -of_objects $tiles]
    foreach side {max min} {
      report_checks -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance} -digits 1 > $out/${name}_crossing_$side.rpt
    }
  }
  close $report
}

if {[info exists ::env(FLAT_SESSION)]} {
  session {*}$::env(FLAT_SESSION)
  exit 0
}

# inputs
file mkdir $out
set missing {}
set unread {}
set inputs [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_SPEF) $::env(FLAT_TOP_SPEF)]
foreach design {snook_sod snook_tile} {
  foreach mode {func shift} {
    lappend inputs $project/constraints/${design}_${mode}.sdc
  }
}
foreach corner {SLOW FAST} {
  if {![llength $::env(FLAT_${corner}_LIBS)]} {
    lappend missing "no [string tolower $corner] Liberty"
  }
  lappend inputs {*}$::env(FLAT_${corner}_LIBS)
}

# clock gates
# The kit's clock gates make their falling CLK to GCLK arc conditional on
# ENA + !ENA*SE. With a gate's test enable held by case analysis, OpenSTA
# then stops the clock at the gate. Neither mode's constraints hold it now,
# but the sessions still read copies of the sequential libraries without
# that condition, as the sign-off's timing does, so that the two time the
# same arcs.
file mkdir $out/liberty
foreach corner {SLOW FAST} {
  set libs {}
  foreach lib $::env(FLAT_${corner}_LIBS) {
    if {[file extension $lib] eq ".lib" && [file isfile $lib]} {
      set stream [open $lib]
      set text [read $stream]
      close $stream
      if {[regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]} {
        set lib $out/liberty/[file tail $lib]
        set stream [open $lib w]
        puts -nonewline $stream $text
        close $stream
      }
    }
    lappend libs $lib
  }
  set ::env(FLAT_${corner}_LIBS) $libs
}
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  lappend inputs $::env(FLAT_EXTRA_SDC)
}
set view ""
if {[info exists ::env(FLAT_VIEW)]} {
  set view $::env(FLAT_VIEW)
}
if {$view ne ""} {
  foreach mode {func shift} {
    foreach corner {SS FF} {
      lappend inputs $view/timing/$mode/$corner/sta.tsv
    }
  }
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  } elseif {[file tail $file] eq "sta.tsv" && [catch {view_slacks $file} error]} {
    lappend unread $error
  }
}

# sessions
# They run one after another, since the flat design takes several GB.
set failures {}
set lines {}
lappend lines [format "%-10s %-5s %-6s %9s %11s %6s %9s %11s %6s  %s" level mode corner \
  "setup ps" "TNS ps" count "hold ps" "TNS ps" count result]
set details {}
set references {}
set crossings {}
set agreements {}

# Flat slack on a path into or out of a tile may fall short of the view
# slack by at most this much, in ps, and exceed it by any amount. On the
# top's own paths the two agree within 1 ps either way.
set allowance {slow 35 fast 25}
set agreement 1
if {[llength $missing] || [llength $unread]} {
  set runs {}
}
foreach run $runs {
  lassign $run design mode corner
  set name ${design}_${mode}_${corner}
  set level [expr {$design eq "snook_sod" ? "flat" : "tile alone"}]
  set ::env(FLAT_SESSION) $run
  file delete $out/$name.txt
  set status [catch {exec [info nameofexecutable] -no_splash -threads $::env(FLAT_THREADS) -exit [info script] \
    >& $out/$name.log} error]
  set figures {}
  set sections {}
  set beyond 0
  if {!$status && [file exists $out/$name.txt]} {
    set file [open $out/$name.txt]
    foreach line [split [string trim [read $file]] "\n"] {
      if {[regexp {^(tiles|annotation|slack max|slack min) (.*)$} $line -> key value]} {
        dict set figures $key $value
      } elseif {[regexp {^inside (max|min) (\S+) (\S+) (\S+)$} $line -> side slack start end]} {
        lappend details [format "%-10s %-5s %-6s %-5s %8.1f  %s -> %s" $level $mode $corner \
          [expr {$side eq "max" ? "setup" : "hold"}] $slack $start $end]
      } elseif {[regexp {^reference (\S+) (\S+) (\d+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> \
          clock scene all all_mean own own_mean arrival register]} {
        dict set sections reference 1
        lappend references [format "%-5s %-6s %-8s %9d %8.1f %9d %8.1f %9.1f  %s" $mode $corner $clock \
          $all $all_mean $own $own_mean $arrival $register]
      } elseif {[regexp {^boundary (max|min) (into|out) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> \
          side direction slack against pin start end]} {
        dict set sections "$side $direction" 1
        lappend crossings [format "%-5s %-6s %-5s %-4s %8.1f %8s  %s  %s -> %s" $mode $corner \
          [expr {$side eq "max" ? "setup" : "hold"}] $direction $slack $against $pin $start $end]
      } elseif {[regexp {^agreement (max|min) (top|out|into) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> \
          side group count open low high worst lowest]} {
        dict set sections "agreement $side $group" 1
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {$group eq "top"} {
          set within PASS
          if {-$low > $agreement || $high > $agreement} {
            set within FAIL
            set beyond 1
            set far [expr {-$low > $high ? -$low : $high}]
            lappend failures [format "%s: %s flat slack differs from view slack by up to %.1f ps on the top's own paths (%s), beyond the %d ps allowed" \
              $name $check $far $worst $agreement]
          }
        } else {
          set limit [dict get $allowance $corner]
          set within PASS
          if {-$low > $limit} {
            set within FAIL
            set beyond 1
            lappend failures [format "%s: %s flat slack falls short of view slack by %.1f ps at %s on a path %s a tile, beyond the %d ps allowed at %s" \
              $name $check [expr {-$low}] $lowest [dict get {into into out {out of}} $group] $limit [dict get {slow SS fast FF} $corner]]
          }
        }
        lappend agreements [format "%-5s %-6s %-5s %-4s %9d %5d %8.1f %8.1f %6s  %s" $mode $corner \
          $check $group $count $open $low $high $within $worst]
      } elseif {[regexp {^problem (.*)$} $line -> text]} {
        lappend failures "$name: $text"
      } else {
        lappend failures "$name: unparsed line '$line'"
      }
    }
    close $file
  }
  if {$design eq "snook_sod" && [dict size $figures]} {
    set expected {reference {max into} {max out} {min into} {min out}}
    if {$view ne ""} {
      foreach side {max min} {
        foreach group {top out into} {
          lappend expected "agreement $side $group"
        }
      }
    }
    foreach section $expected {
      if {![dict exists $sections $section]} {
        lappend failures "$name: no '$section' lines in $name.txt"
      }
    }
  }
  if {[dict size $figures] != 4} {
    lappend failures "$name: the session stopped or left figures out, see $name.log"
    lappend lines [format "%-10s %-5s %-6s %s" $level $mode $corner "no figures  FAIL"]
    continue
  }
  lassign [dict get $figures "slack max"] setup setup_total setup_count
  lassign [dict get $figures "slack min"] hold hold_total hold_count
  lassign [dict get $figures annotation] unannotated partial
  set verdict PASS
  if {$beyond} {
    set verdict FAIL
  }
  if {$unannotated || $partial} {
    set verdict FAIL
    lappend failures "$name: $unannotated loaded drivers without parasitics, $partial partly annotated"
  }
  if {$design eq "snook_sod" && [dict get $figures tiles] != 16} {
    set verdict FAIL
    lappend failures "$name: [dict get $figures tiles] tiles linked, 16 expected"
  }
  # the tile alone is timed for comparison, and judged by its own sign-off
  if {$design eq "snook_sod" && ($setup < 0 || $hold < 0)} {
    set verdict FAIL
    lappend failures "$name: setup $setup ps, hold $hold ps"
  } elseif {$design ne "snook_sod" && $verdict eq "PASS"} {
    set verdict -
  }
  lappend lines [format "%-10s %-5s %-6s %9.1f %11.1f %6d %9.1f %11.1f %6d  %s" $level $mode $corner \
    $setup $setup_total $setup_count $hold $hold_total $hold_count $verdict]
}
foreach item $missing {
  lappend failures "missing input: $item"
}
foreach item $unread {
  lappend failures "unread input: $item"
}

set report [concat $lines {{}} $details]
if {[llength $references]} {
  lappend report {} "port reference, mean clock arrival over every register and over the top's own" \
    [format "%-5s %-6s %-8s %9s %8s %9s %8s %9s  %s" mode corner clock all "mean ps" own "mean ps" "used ps" register] \
    {*}$references
}
if {[llength $crossings]} {
  set source [expr {$view eq "" ? "no view run given" : "view run in $view"}]
  lappend report {} "paths into and out of the tiles, flat and with the tile's views ($source)" \
    [format "%-5s %-6s %-5s %-4s %8s %8s  %s" mode corner check way "flat ps" "view ps" "tile pin  start -> end"] \
    {*}$crossings
}
if {[llength $agreements]} {
  lappend report {} "every endpoint of the view run, flat slack less view slack, no lower than -[dict get $allowance slow] ps at SS and -[dict get $allowance fast] ps at FF into and out of the tiles, within $agreement ps either way on the top's own paths" \
    [format "%-5s %-6s %-5s %-4s %9s %5s %8s %8s %6s  %s" mode corner check way endpoints open "min ps" "max ps" result largest] \
    {*}$agreements
}
set summary [open $out/flat_timing.txt w]
foreach line [concat $report {{}} [lmap item $failures {format "fail: %s" $item}]] {
  puts $line
  puts $summary $line
}
close $summary

set result [open $out/result w]
if {[llength $failures]} {
  puts $result "FLAT TIMING FAIL: [lindex $failures 0]"
} else {
  puts $result "FLAT TIMING PASS"
}
close $result
exit [expr {[llength $failures] > 0}]
