# Region membership of cells outside the units
# The placers keep a cell without a region out of every region, so top-level logic and the port, repair
# and clock buffers would all be pushed into the macro channels. Before global placement such a cell joins
# the region that most of its neighbours belong to. Before each legalization a cell that already stands
# inside a region joins it, and the cells in the channels stay free.
proc region_votes {inst} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pins [$net getITerms]
    if {[llength $pins] > 40} continue
    foreach pin $pins {
      set other [$pin getInst]
      if {$other eq $inst} continue
      if {[[$other getMaster] isBlock]} {
        return {}
      }
      set region [$other getRegion]
      if {$region ne "NULL"} {
        dict incr votes $region
      }
    }
  }
  return $votes
}

proc free_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] ? [continue] : $inst}
  }
}

proc adopt_by_neighbours {} {
  set adopted 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set changes {}
    foreach inst [free_cells] {
      set votes [region_votes $inst]
      if {![dict size $votes]} continue
      lappend changes [list $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]]
    }
    if {![llength $changes]} break
    foreach change $changes {
      lassign $change inst region
      $region addInst $inst
    }
    incr adopted [llength $changes]
  }
  return $adopted
}

proc adopt_by_location {} {
  set boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set adopted 0
  foreach inst [free_cells] {
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach box $boxes {
      lassign $box region low bottom high top
      if {$x >= $low && $x < $high && $y >= $bottom && $y < $top} {
        $region addInst $inst
        incr adopted
        break
      }
    }
  }
  return $adopted
}
