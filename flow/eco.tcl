# Repair on the routed database
# Slew and capacitance are repaired with a margin, and hold at every corner
# with a margin, on the parasitics extracted from the routed wires, which the
# repairs before routing only estimated. Cells that the repairs leave as
# they were stay where they are; new and resized cells are legalized around
# them, and only the nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_parasitics {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  # Each corner reads the file itself: read once, the fast corner kept
  # estimated wires on some nets.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
}

proc eco_state {title} {
  puts "eco: $title"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts "eco: $title, $corner: setup [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]] ps,\
      hold [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]] ps"
  }
  report_check_types -max_slew -max_capacitance -violators
}

proc eco_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] $list
  }
  return $pins
}

# Only new and resized cells move.
proc eco_legalize {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Extraction rewrites the routed wires and drops the router's patches, so
# each database is written before its parasitics are extracted. A clean
# routed database passes through with its fill only.
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

eco_parasitics 5_4_eco_before
eco_state "routed"
set worst_hold 1.0
foreach corner $::env(CORNERS) {
  set worst_hold [expr {min($worst_hold, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set slow_clock_pins 0
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      incr slow_clock_pins
    }
  }
}
puts "eco: worst hold [format %.1f [expr {1e12 * $worst_hold}]] ps, $electrical slew and capacitance violations,\
  $slow_clock_pins clock pins over [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : "no"}] ps"
if {$worst_hold >= 0 && $electrical == 0 && $slow_clock_pins == 0} {
  puts "eco: nothing to repair"
  exit
}

set before [eco_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Leaves whose routed edge is still slow get a copy of their driver for
# their far half, once, on the extracted wires.
if {$slow_clock_pins > 0} {
  source $::env(PROJECT_ROOT)/flow/clock_leaves.tcl
  puts "eco: [split_clock_leaves $::env(ECO_CLOCK_SLEW)] clock leaves split"
}
# Routed again, a long net can drop to thinner layers: on the top of commit
# c526222 a 170 um net from one BUFx12f read 405 ps at its far end. Nets
# longer than ECO_MAX_WIRE are split before routing.
set wire_limit {}
if {[info exists ::env(ECO_MAX_WIRE)]} {
  set wire_limit [list -max_wire_length $::env(ECO_MAX_WIRE)]
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) {*}$wire_limit

# far loads of long nets
# Routing every net again moves long nets: on the final top of commit
# 6dc72e7 a channel repeater's input went from 277 ps to 372 ps at SS behind
# a BUFx2 that repair had left. A buffer whose load reads over ECO_FAR_SLEW
# on the extracted wires is replaced by the strongest buffer before routing.
# The nets that repair has just made carry no extracted wires, and on the
# top of commit a00cf80 two BUFx2 that it placed, and two BUFx3 port
# buffers, drove 90 um nets to 333 ps once routed. A buffer weaker than
# x12 whose data net spans more than ECO_FAR_SPAN (half the perimeter of
# its pins' box) is replaced as well.
proc eco_span {block net} {
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects $net] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  return [expr {double($span) / [$block getDbUnitsPerMicron]}]
}

if {[info exists ::env(ECO_FAR_SLEW)]} {
  set upsized 0
  set spanned 0
  foreach cell [get_cells -hierarchical -filter {ref_name =~ BUFx*}] {
    if {[get_property $cell ref_name] eq $::env(ECO_STRONG_BUFFER)} {
      continue
    }
    set output [get_pins -of_objects $cell -filter {direction == output}]
    set worst 0.0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter {direction == input}] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    set net [get_nets -of_objects $output]
    if {$worst <= $::env(ECO_FAR_SLEW) && [info exists ::env(ECO_FAR_SPAN)]
        && [regexp {^BUFx([0-9]+)} [get_property $cell ref_name] -> drive] && $drive < 12
        && [sta::sta_to_db_net $net] ne "NULL" && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"
        && [eco_span $block $net] > $::env(ECO_FAR_SPAN)} {
      set worst $::env(ECO_FAR_SLEW)
      incr spanned
    }
    if {$worst >= $::env(ECO_FAR_SLEW)} {
      replace_cell $cell $::env(ECO_STRONG_BUFFER)
      incr upsized
    }
  }
  puts "eco: $upsized buffers with loads over $::env(ECO_FAR_SLEW) ps or nets over\
    [expr {[info exists ::env(ECO_FAR_SPAN)] ? $::env(ECO_FAR_SPAN) : "no"}] um ($spanned) replaced by $::env(ECO_STRONG_BUFFER)"
}
eco_legalize $block $masters

# registers behind the blocks
# Flat timing reads hold on paths out of a tile about 11 ps worse at FF
# than the top does with the tile's views, so the registers that tile
# outputs feed carry ECO_BLOCK_HOLD of hold uncertainty in place of the
# clock's while hold is repaired.
set block_clocks {}
if {[info exists ::env(ECO_BLOCK_HOLD)]} {
  set block_masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend block_masters "ref_name == [[$inst getMaster] getName]"
    }
  }
  set blocks [get_cells -filter [join [lsort -unique $block_masters] " || "] *]
  set block_outputs [get_pins -of_objects $blocks -filter "direction == output"]
  set block_ends {}
  foreach path [find_timing_paths -through $block_outputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    lappend block_ends [get_property $path endpoint]
  }
  set block_clocks [get_pins -of_objects [get_cells -of_objects $block_ends] -filter "is_clock"]
  if {[llength $block_clocks] == 0} {
    error "eco: no register behind [llength $blocks] blocks"
  }
  puts "eco: [llength $block_clocks] registers behind [llength $blocks] blocks at $::env(ECO_BLOCK_HOLD) ps of hold uncertainty"
  set_clock_uncertainty -hold $::env(ECO_BLOCK_HOLD) $block_clocks
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_BUFFER_PERCENT)
if {[llength $block_clocks] > 0} {
  unset_clock_uncertainty -hold $block_clocks
}
eco_legalize $block $masters
check_placement

# Every signal net is routed again from the updated guides. Routed next to
# the old wires, the changed nets drew some 200,000 violations in the first
# pass on the routed top, however few nets had changed.
set after [eco_pins $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, $changed nets changed"
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

# A routing violation left or a net left open stops the stage.
set drc [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
if {$violations > 0} {
  error "eco: $violations routing violations left (5_4_eco_drc.rpt)"
}
if {![design_is_routed]} {
  error "eco: nets left open"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

eco_parasitics 5_4_eco_after
eco_state "repaired"

# second round
# Routed again, a few long nets come out slower than repair left them (four
# pins at 334 to 387 ps on the top of commit 1534a73), and one scan input
# missed hold by 1.7 ps at SS. They are repaired once more on their
# extracted wires, and only the nets whose pins changed are routed again.
if {[info exists ::env(ECO_SECOND_ROUND)]} {
  set worst_hold 1.0
  foreach corner $::env(CORNERS) {
    set worst_hold [expr {min($worst_hold, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco: second round: worst hold [format %.1f [expr {1e12 * $worst_hold}]] ps, $electrical slew and capacitance violations"
  if {$worst_hold < $::env(ECO_SECOND_ROUND) * 1e-12 || $electrical > 0} {
    set before [eco_pins $block]
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    eco_legalize $block $masters
    repair_timing -hold -hold_margin $::env(ECO_SECOND_ROUND) -max_buffer_percent $::env(ECO_BUFFER_PERCENT)
    eco_legalize $block $masters
    check_placement

    set changed 0
    dict for {name pins} [eco_pins $block] {
      if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire != "NULL"} {
          odb::dbWire_destroy $wire
        }
        incr changed
      }
    }
    puts "eco: second round: $changed nets routed again"
    global_route -end_incremental
    lset route_args 1 $::env(REPORTS_DIR)/5_4_eco_second_drc.rpt
    detailed_route {*}$route_args

    set drc [open $::env(REPORTS_DIR)/5_4_eco_second_drc.rpt]
    set violations [regexp -all {violation type} [read $drc]]
    close $drc
    if {$violations > 0} {
      error "eco: $violations routing violations left after the second round (5_4_eco_second_drc.rpt)"
    }
    if {![design_is_routed]} {
      error "eco: nets left open after the second round"
    }

    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

    eco_parasitics 5_4_eco_second
    eco_state "second round"
  }
}
