source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix bwd_survivor_

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "eco tile: no master $name"
  }
  return $found
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
report_worst_slack -max
report_worst_slack -min

# released cells and fill
set released {}
set released_fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend released_fill [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  } else {
    dict set released [$inst getName] [$inst getPlacementStatus]
  }
}
set released_nets {}
foreach net [$block getNets] {
  lappend released_nets [$net getName]
}

# registers of the backward branch metrics and of the store read
# Bit b of rbm[s][v] is rbm[48s+6v+b], bit b of bm[v][u] is bm[48v+6u+b]
# and dec[s][v] is dec[8s+v], as synthesis flattens the packed arrays. The
# database keeps the brackets of a name escaped.
set flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_bwd_bmu/(rbm|bm|dec)\[([0-9]+)\]\$_DFF_P_$} $name -> group index]} {
    dict set flops $group $index $inst
  } elseif {[regexp {^u_regfile/store_read_data\[([0-9]+)\]\$_DFF_P_$} $name -> index]} {
    dict set flops store $index $inst
  } elseif {[regexp {^u_regfile/u_store_read_gate\.} [$inst getName]] && [$inst findITerm ENA] ne "NULL"} {
    set read_gate $inst
  }
}
foreach {group count} {rbm 192 bm 384 dec 32 store 28} {
  if {![dict exists $flops $group] || [dict size [dict get $flops $group]] != $count} {
    error "eco tile: expected $count registers $group"
  }
}
if {![info exists read_gate]} {
  error "eco tile: no clock gate of the store read"
}

proc d_net {group index} {
  set net [[[dict get $::flops $group $index] findITerm D] getNet]
  if {$net eq "NULL"} {
    error "eco tile: $group\[$index\] has no data net"
  }
  return $net
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center $iterm]
    }
  }
  error "eco tile: [$net getName] has no driver"
}

set read_net [[$read_gate findITerm ENA] getNet]
set survivor_flops {}
foreach s {0 1 2 3} {
  lappend survivor_flops [[dict get $flops store [expr {24 + $s}]] getName]
}
puts "eco tile: store read enable [$read_net getName], survivor bits from the D side of [join $survivor_flops {, }]"

set added {}
set new_nets {}
proc new_cell {master_name name} {
  set inst [odb::dbInst_create $::block [master $master_name] $::prefix$name]
  lappend ::added $inst
  return $inst
}

# A net must not share its cell's name: the parasitics name a net's inner
# nodes NET:N, which then read as pins of that cell.
proc new_net {name} {
  set net [odb::dbNet_create $::block $::prefix${name}_out]
  lappend ::new_nets $net
  return $net
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco tile: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

proc move_load {group index net} {
  set iterm [[dict get $::flops $group $index] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  return $old
}

# stored-span selects
# Every new cell is SLVT. While the store is read, the survivor bit s of the entry being read
# chooses the branch metric of each previous symbol: upper_s picks symbol
# s+4, lower_s symbol s, and keep passes the released compare through. The
# read enable and the survivor bits leave the register file through a
# buffer beside their released driver, so that the released nets stay short.
set starts {}
proc start_buffer {name net} {
  set cell [new_cell BUFx6f_ASAP7_75t_SL $name]
  set out [new_net $name]
  hook $cell A $net
  hook $cell Y $out
  set pin NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin $iterm
    }
  }
  lappend ::starts $cell [list [center $pin]]
  return $out
}

set touched [list [$read_net getName]]
set read [start_buffer read $read_net]
set keep_net [new_net keep]
set keep [new_cell INVx2_ASAP7_75t_SL keep]
hook $keep A $read
hook $keep Y $keep_net
for {set s 0} {$s < 4} {incr s} {
  set released_bit [d_net store [expr {24 + $s}]]
  lappend touched [$released_bit getName]
  set survivor [start_buffer survivor_$s $released_bit]
  set upper($s) [new_net upper_$s]
  set lower($s) [new_net lower_$s]
  set cell [new_cell AND2x2_ASAP7_75t_SL upper_$s]
  hook $cell A $read
  hook $cell B $survivor
  hook $cell Y $upper($s)
  set cell [new_cell NOR2x2_ASAP7_75t_SL lower_$s]
  hook $cell A $keep_net
  hook $cell B $survivor
  hook $cell Y $lower($s)
}

set selects {}
for {set s 0} {$s < 4} {incr s} {
  for {set v 0} {$v < 8} {incr v} {
    # decision bit: upper_s or the released compare
    set index [expr {8 * $s + $v}]
    set out [new_net dec_$index]
    set old [move_load dec $index $out]
    set cell [new_cell AO21x1_ASAP7_75t_SL dec_$index]
    hook $cell A1 $keep_net
    hook $cell A2 $old
    hook $cell B $upper($s)
    hook $cell Y $out
    lappend touched [$old getName]
    lappend selects $cell [list [[dict get $flops dec $index] getLocation] [driver_center $old]]

    # reduced metric: bm[v][s+4], bm[v][s] or the released select
    for {set b 0} {$b < 6} {incr b} {
      set index [expr {48 * $s + 6 * $v + $b}]
      set high [d_net bm [expr {48 * $v + 6 * ($s + 4) + $b}]]
      set low [d_net bm [expr {48 * $v + 6 * $s + $b}]]
      set out [new_net rbm_$index]
      set old [move_load rbm $index $out]
      set cell [new_cell AO222x2_ASAP7_75t_SL rbm_$index]
      hook $cell A1 $upper($s)
      hook $cell A2 $high
      hook $cell B1 $lower($s)
      hook $cell B2 $low
      hook $cell C1 $keep_net
      hook $cell C2 $old
      hook $cell Y $out
      lappend touched [$old getName] [$high getName] [$low getName]
      lappend selects $cell [list [[dict get $flops rbm $index] getLocation] [driver_center $old] \
        [driver_center $high] [driver_center $low]]
    }
  }
}
puts "eco tile: [llength $added] cells added on [llength $new_nets] new nets"

# first places
# A select starts between its register and the drivers of its inputs, the
# register counted twice, and each decoder at the middle of its loads.
proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

foreach {cell points} $selects {
  $cell setLocation {*}[mean [linsert $points 0 [lindex $points 0]]]
  $cell setPlacementStatus PLACED
}
foreach {cell points} $starts {
  $cell setLocation {*}[mean $points]
  $cell setPlacementStatus PLACED
}
foreach net $new_nets {
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [[$iterm getInst] getLocation]
    }
  }
  if {$driver ne "NULL" && [$driver getPlacementStatus] eq "NONE"} {
    $driver setLocation {*}[mean $loads]
    $driver setPlacementStatus PLACED
  }
}

# repair of the new nets
# Every released cell and net is held, so that repair sizes only the new
# cells and buffers only the new nets. The margin is wider than the flow's,
# since each decoded select reaches 48 to 224 pins across the unit: at the
# flow's 20% one select drove 56 pins with a 235 ps edge on the placement's
# estimate.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[lsearch -exact $new_nets $net] < 0} {
    $net setDoNotTouch 1
  }
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_TILE_MARGIN) -cap_margin $::env(ECO_TILE_MARGIN)
foreach inst [$block getInsts] {
  if {[is_fill $inst] || [dict exists $released [$inst getName]]} {
    continue
  }
  if {![string match $prefix* [$inst getName]]} {
    $inst rename ${prefix}buffer_[$inst getId]
    lappend added $inst
  }
}
# The new cells are SLVT, and so become the buffers that repair added,
# which keeps every new path at least as fast as the placed estimate.
foreach inst $added {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} {
    $inst swapMaster [master ${base}_ASAP7_75t_SL]
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "eco tile: [llength $added] cells after repair"

# places in the fill
# A place is free when only released fill covers it, the fill found there
# is taken out, and every released cell stays LOCKED where it is.
dict for {name status} $released {
  [$block findInst $name] setPlacementStatus LOCKED
}
set runs {}
set fill_at {}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    set box [$inst getBBox]
    dict lappend fill_at [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y cells} $fill_at {
  set merged {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1
    if {[llength $merged] && [lindex $merged end 1] == $x0} {
      lset merged end 1 $x1
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  dict set runs $y $merged
}

set removed_fill {}
proc take_fill {inst} {
  lassign [$inst getLocation] x_want y_want
  set width [[$inst getMaster] getWidth]
  set best {}
  set order {}
  foreach y [dict keys $::runs] {
    lappend order [list [expr {abs($y - $y_want)}] $y]
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry dy y
    if {[llength $best] && $dy >= [lindex $best 0]} {
      break
    }
    set spans [dict get $::runs $y]
    set step [lindex [dict get $::rows $y] 1]
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set x [expr {min(max($x_want, $x0), $x1 - $width)}]
      set x [expr {$x0 + (($x - $x0) / $step) * $step}]
      set cost [expr {abs($x - $x_want) + $dy}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $y $x]
      }
    }
  }
  if {![llength $best]} {
    error "eco tile: no fill left for [$inst getName]"
  }
  lassign $best cost y x
  set spans {}
  foreach span [dict get $::runs $y] {
    lassign $span x0 x1
    if {$x >= $x0 && $x + $width <= $x1} {
      if {$x > $x0} {
        lappend spans [list $x0 $x]
      }
      if {$x1 > $x + $width} {
        lappend spans [list [expr {$x + $width}] $x1]
      }
    } else {
      lappend spans $span
    }
  }
  dict set ::runs $y $spans
  set kept {}
  foreach cell [dict get $::fill_at $y] {
    lassign $cell x0 x1 fill
    if {$x0 < $x + $width && $x1 > $x} {
      lappend ::removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $cell
    }
  }
  dict set ::fill_at $y $kept
  $inst setOrient [lindex [dict get $::rows $y] 0]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $cost
}

set worst_move 0
foreach inst $added {
  set worst_move [expr {max($worst_move, [take_fill $inst])}]
}
puts "eco tile: [llength $added] cells placed in fill, farthest [microns $worst_move] um from its first place,\
  [llength $removed_fill] fill cells taken out"

# fill again
global_connect
filler_placement $::env(FILL_CELLS)
check_placement
dict for {name status} $released {
  [$block findInst $name] setPlacementStatus $status
}
set record [open $::env(RESULTS_DIR)/removed_fill.txt w]
set taken 0
foreach {name entry} $released_fill {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $entry} {
    puts $record $name
    incr taken
  }
}
close $record
puts "eco tile: $taken fill cells of the released tile taken out"

# timing of the placed ECO
# The wires are the placement's estimate here, the released ones included.
estimate_parasitics -placement
set new_pins [get_pins -of_objects [get_cells $prefix*] -filter "direction == output"]
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -through $new_pins -corner $corner -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -through $new_pins -corner $corner -digits 1
}
report_worst_slack -max
report_worst_slack -min

# touched nets
# Every net with a pin on a new cell loses its wires and is routed again.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
}
# neighbours
# With only the touched nets routed again, the first route of this ECO still
# had 179 violations after 12 iterations, mostly M2 shorts and end-of-line
# keep-outs around the new cells, and the counts were the same whether the
# other nets' wiring was FIXED or ROUTED. Every signal net with a pin on a
# cell within ECO_TILE_RIP um of a new cell is therefore routed again as
# well; clock nets keep their wires.
set reach [expr {round($::env(ECO_TILE_RIP) * $dbu)}]
set bin [expr {5 * $dbu}]
set near_boxes {}
foreach inst $added {
  set box [$inst getBBox]
  set region [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  for {set bx [expr {[lindex $region 0] / $bin}]} {$bx <= [lindex $region 2] / $bin} {incr bx} {
    for {set by [expr {[lindex $region 1] / $bin}]} {$by <= [lindex $region 3] / $bin} {incr by} {
      dict lappend near_boxes $bx,$by $region
    }
  }
}

proc near_new_cell {inst} {
  lassign [$inst getLocation] x y
  set key [expr {$x / $::bin}],[expr {$y / $::bin}]
  if {![dict exists $::near_boxes $key]} {
    return 0
  }
  foreach region [dict get $::near_boxes $key] {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set neighbours 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[near_new_cell [$iterm getInst]]} {
      lappend touched [$net getName]
      incr neighbours
      break
    }
  }
}
puts "eco tile: $neighbours nets with a pin within $::env(ECO_TILE_RIP) um of a new cell"

set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The list names them as the DEF does, without the escapes of the database.
set record [open $::env(RESULTS_DIR)/touched_nets.txt w]
puts $record [join [lmap name $touched {string map {\\ {}} $name}] \n]
close $record
puts "eco tile: [llength $touched] nets to route"
orfs_write_db $::env(RESULTS_DIR)/eco_placed.odb
write_def $::env(RESULTS_DIR)/eco_placed.def
