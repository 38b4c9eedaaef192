# guides for new cells
# Buffers that repair adds join no group, and the legalizer would push them
# out of every fence. Each joins the group that its nets lean to, as the
# floorplan placed unnamed logic: a net votes for the group of most of its
# other cells, and a net that the cell drives counts twice. Port buffers stay
# in the free rows.
set block [ord::get_db_block]
for {set pass 0} {$pass < 3} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] != "NULL" || [[$inst getMaster] getType] != "CORE"} {
      continue
    }
    set votes {}
    set port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set port 1
      }
      set counts {}
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group != "NULL" && [$other getInst] != $inst} {
          dict incr counts [$group getName]
        }
      }
      if {[dict size $counts]} {
        set lean [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0]
        dict incr votes $lean [expr {[$iterm isOutputSignal] ? 2 : 1}]
      }
    }
    if {$port || ![dict size $votes]} {
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
    [$block findGroup $best] addInst $inst
    incr joined
  }
  puts "guides: $joined new cells joined a group"
  if {$joined == 0} {
    break
  }
}

# supplies of new cells
global_connect
