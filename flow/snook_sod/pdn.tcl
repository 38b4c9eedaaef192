# global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M8 phase from the tile pins
# The tiles' M6 supply pins come in VSS and VDD pairs every 5.4 um, and every
# tile sits on the same phase of that pitch. The M8 straps are centred in the
# gaps between pairs, so that the via stacks onto the pins clear them by more
# than the 1 um spacing of wide M8.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pair_pitch [expr {round(5.4 * $micron)}]
set core_y [[$block getCoreArea] yMin]
set phases {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} { continue }
  if {[$inst getOrient] ne "R0"} { error "[$inst getName] is not in R0, so its pins are off the M8 phase" }
  set low {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} { lappend low [list [$box yMin] [$box yMax]] }
      }
    }
  }
  set low [lsort -integer -index 0 $low]
  set bottom [lindex $low 0 0]
  set top [lindex $low 1 1]
  set gap [expr {[lindex [$inst getLocation] 1] + ($bottom + $top + $pair_pitch) / 2}]
  lappend phases [expr {($gap - $core_y) % $pair_pitch}]
}
if {[llength [lsort -unique $phases]] != 1} { error "tile pin pairs are on different phases: $phases" }
set m8_offset [expr {[lindex $phases 0] / double($micron)}]

# strips and mesh
# Rails on M1 and M2 and straps on M5 feed the strips' cells, and the M8 and
# M9 mesh covers the whole die. Over the tiles only the mesh runs. Each net's
# M9 straps repeat every 10.8 um, so that every 16 um bump pad covers one.
# No signal is routed above M7, so both mesh layers take the widest strap
# that the rules allow.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The stack from M5 to M8 leaves M6 and M7 pads as tall as its cut array, and
# M6 may be at most 0.64 um wide across its direction.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
pdngen

# keep-outs on M5 at the tiles
# The tiles' window-bus, slot, clock and scan pins sit on M5 at their south
# and north edges, and a strap of the top's M5 that runs up to such a pin
# leaves it no access (149 M5 spacing and short violations that detailed
# routing could not clear). The top's M5 straps and the via stacks on them
# keep 3 um off each pin, 1.5 um to either side of it, and off the tiles'
# east and west sides, as the tiles' macro grid kept them before. Elsewhere
# along the north and south edges they stay, so that the channel rows keep
# both nets' M8 straps: with the whole edge cleared, the VSS strap of a
# channel met no M5 and its cells hung on their rails (37.9% drop at the
# clock spine). At this point M6 and M7 hold only the pads of those stacks.
set halo [expr {round(3.0 * $micron)}]
set side [expr {round(1.5 * $micron)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  lappend keepouts [list [expr {$x1 - $halo}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + $halo}] $y2]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set left [expr {[$pin xMin] - $side}]
    set right [expr {[$pin xMax] + $side}]
    if {[$pin yMin] - $y1 < $halo} {
      lappend keepouts [list $left [expr {$y1 - $halo}] $right $y1]
    }
    if {$y2 - [$pin yMax] < $halo} {
      lappend keepouts [list $left $y2 $right [expr {$y2 + $halo}]]
    }
  }
}

# The grid has several hundred thousand shapes and the keep-outs number in
# the thousands, so each shape is tested only against the keep-outs that
# share a bin of 5 um with it. The bins are a superset of the overlaps, and
# the hits keep the keep-outs' order, so the edit is the same as a test of
# every shape against every keep-out (the full test took 6.5 minutes).
set bin [expr {round(5.0 * $micron)}]
set bins [dict create]
set index 0
foreach keepout $keepouts {
  lassign $keepout x1 y1 x2 y2
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend bins "$bx,$by" $index
    }
  }
  incr index
}

proc keepout_hits {box} {
  global bin bins keepouts
  set bx1 [$box xMin]
  set by1 [$box yMin]
  set bx2 [$box xMax]
  set by2 [$box yMax]
  set candidates {}
  for {set bx [expr {$bx1 / $bin}]} {$bx <= $bx2 / $bin} {incr bx} {
    for {set by [expr {$by1 / $bin}]} {$by <= $by2 / $bin} {incr by} {
      if {[dict exists $bins "$bx,$by"]} {
        lappend candidates {*}[dict get $bins "$bx,$by"]
      }
    }
  }
  set hit {}
  foreach index [lsort -integer -unique $candidates] {
    lassign [lindex $keepouts $index] x1 y1 x2 y2
    if {$bx2 > $x1 && $bx1 < $x2 && $by2 > $y1 && $by1 < $y2} {
      lappend hit [lindex $keepouts $index]
    }
  }
  return $hit
}

set trimmed 0
set removed_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set hit [keepout_hits $box]
      if {![llength $hit]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via == "NULL"} {
          set bottom [[[$box getTechVia] getBottomLayer] getName]
        } else {
          set bottom [[$via getBottomLayer] getName]
        }
        if {$bottom in {M5 M6 M7}} {
          odb::dbSBox_destroy $box
          incr removed_vias
        }
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name in {M6 M7}} {
        odb::dbSBox_destroy $box
        incr removed_vias
        continue
      }
      if {$layer_name ne "M5"} {
        continue
      }
      # the straps run north to south, so each keepout cuts a span of y
      set pieces [list [list [$box yMin] [$box yMax]]]
      foreach keepout $hit {
        lassign $keepout x1 y1 x2 y2
        set next {}
        foreach piece $pieces {
          lassign $piece low high
          if {$high <= $y1 || $low >= $y2} {
            lappend next $piece
            continue
          }
          if {$low < $y1} { lappend next [list $low $y1] }
          if {$high > $y2} { lappend next [list $y2 $high] }
        }
        set pieces $next
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set x1 [$box xMin]
      set x2 [$box xMax]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        odb::dbSBox_create $swire $layer $x1 [lindex $piece 0] $x2 [lindex $piece 1] $shape
      }
      incr trimmed
    }
  }
}
puts "tile halo: $trimmed M5 straps trimmed, $removed_vias vias and via pads removed"


# tiles
# The tiles' M6 pins run the same way as M8, so they are joined where the M9
# straps cross them, through stacked vias. The stacks are a grid of existing
# shapes, which the flow's pdngen adds to the finished mesh. A macro grid
# would block M8 over every tile and its halo, because M8 lies inside the
# stack.
pdngen -reset
define_pdn_grid -name tiles -existing

# Two columns of cuts 0.34 um apart leave a 0.628 um M7 pad, under the M7
# width limit of 0.64 um, and rows 0.12 um apart leave 80 nm between V8 cuts,
# where 57 nm is the least.
add_pdn_connect -grid tiles -layers {M6 M9} -cut_pitch {0.34 0.12} -max_columns 2
