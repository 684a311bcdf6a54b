# Spare cells and the revision's tie cells
# Spare groups stand in every region in proportion to its logic, so that a metal-only change finds gates
# near any register. The register file and the ungated control share the CONTROL region but not a clock,
# so each gets groups of its own. Every input of a group is tied low by the group's own tie cell and the
# outputs stay open. The flops take the clock of their area, so that a metal fix can use them without a
# new clock wire; they stay free of dont_touch, because the tree builder must hang them on the tree.

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::primary_tag]
  if {$master eq "NULL"} {
    error "no cell ${name}_ASAP7_75t_$::primary_tag for the spare groups"
  }
  return $master
}

# Areas: a region, or a region split by unit where two clocks share it
proc spare_areas {} {
  set areas {}
  foreach region [[ord::get_db_block] getRegions] {
    set name [$region getName]
    if {$name eq "CONTROL"} {
      lappend areas [list REGPORT $region u_regfile.*]
      lappend areas [list CONTROL $region *]
    } else {
      lappend areas [list $name $region *]
    }
  }
  return $areas
}

proc area_cells {region pattern exclude} {
  lmap inst [$region getRegionInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || [string match spare_* $name] ||
        ($exclude ne "" && [string match $exclude $name])} continue
    set inst
  }
}

# Clock net that most flops of the area use
proc area_clock {cells} {
  set votes [dict create]
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict incr votes [$clock getNet]
  }
  if {![dict size $votes]} {
    return NULL
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Group places spread over the region's boxes, by area, on a grid of about square cells
proc spare_points {region count} {
  set boxes [$region getBoundaries]
  set total 0.0
  foreach box $boxes {
    set total [expr {$total + double([$box getDX]) * [$box getDY]}]
  }
  set points {}
  set left $count
  foreach box [lsort -command {apply {{a b} {
    expr {double([$b getDX]) * [$b getDY] > double([$a getDX]) * [$a getDY] ? 1 : -1}}}} $boxes] {
    set share [expr {max(1, min($left, round($count * double([$box getDX]) * [$box getDY] / $total)))}]
    if {$left <= 0} break
    if {$box eq [lindex $boxes end] || $share > $left} {
      set share $left
    }
    set columns [expr {max(1, round(sqrt($share * double([$box getDX]) / [$box getDY])))}]
    set rows [expr {int(ceil(double($share) / $columns))}]
    for {set index 0} {$index < $share} {incr index} {
      set column [expr {$index % $columns}]
      set row [expr {$index / $columns}]
      set in_row [expr {$row == $rows - 1 ? $share - $row * $columns : $columns}]
      lappend points [list \
        [expr {round([$box xMin] + ($column + 0.5) * [$box getDX] / $in_row)}] \
        [expr {round([$box yMin] + ($row + 0.5) * [$box getDY] / $rows)}]]
    }
    incr left -$share
  }
  return $points
}

proc place_spare_group {name region point clock} {
  set block [ord::get_db_block]
  lassign $point x y
  set row [row_at $y]
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set tie [odb::dbInst_create $block [spare_master $::env(SPARE_TIE)] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  set index 0
  foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] kind copies
    set master [spare_master $kind]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $block $master ${name}_[string tolower $kind]_$copy]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK" && $clock ne "NULL"} {
          $iterm connect $clock
        } else {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
      incr index
    }
  }

  # A row of cells from the group's place, legalized with the rest
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set half [expr {$width / 2}]
  set cursor [expr {$x - $half}]
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $cursor $y
    $inst setPlacementStatus PLACED
    $region addInst $inst
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
  }
  $tie_net setDoNotTouch 1
  return [llength $cells]
}

proc insert_spares {report_file} {
  set group_size 1
  foreach entry $::env(SPARE_CELLS) {
    incr group_size [lindex [split $entry :] 1]
  }
  set report [open $report_file w]
  puts $report [format "%-8s %7s %7s %6s %7s  %s" area logic groups cells "um2" clock]
  set total_cells 0
  set total_area 0.0
  set group_places {}
  set areas [spare_areas]
  foreach area $areas {
    lassign $area name region pattern
    set exclude [expr {$pattern eq "*" && $name eq "CONTROL" ? "u_regfile.*" : ""}]
    set cells [area_cells $region $pattern $exclude]
    set logic [llength $cells]
    set groups [expr {max(1, round($logic * $::env(SPARE_SHARE) / 100.0 / $group_size))}]
    if {[dict exists $::env(SPARE_GROUPS) $name]} {
      set groups [dict get $::env(SPARE_GROUPS) $name]
    }
    set clock [area_clock $cells]
    set added 0
    set index 0
    set places {}
    foreach point [spare_points $region $groups] {
      incr added [place_spare_group [format spare_%s_%02d $name $index] $region $point $clock]
      lappend places [format "%s_%02d (%.1f %.1f)" $name $index {*}[lmap value $point {microns $value}]]
      incr index
    }
    set area_um2 0.0
    foreach inst [$region getRegionInsts] {
      if {[string match [format spare_%s_* $name] [$inst getName]]} {
        set area_um2 [expr {$area_um2 + [master_area_um2 [$inst getMaster]]}]
      }
    }
    puts $report [format "%-8s %7d %7d %6d %7.1f  %s" $name $logic $groups $added $area_um2 \
      [expr {$clock eq "NULL" ? "none" : [$clock getName]}]]
    lappend group_places {*}$places
    incr total_cells $added
    set total_area [expr {$total_area + $area_um2}]
  }
  puts $report [format "%-8s %7s %7s %6d %7.1f" total "" "" $total_cells $total_area]
  puts $report "\ngroup places before legalization (um):"
  foreach place $group_places {
    puts $report "  $place"
  }
  close $report
}

proc master_area_um2 {master} {
  set units [[ord::get_db_block] getDefUnits]
  expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# Revision ties
# Each bit's tie cell gets one of the other kind beside it, so that a metal-only change moves the bit
# by its wire and vias alone. Both stay out of the tie repair and every later resizing.
proc keep_revision_ties {} {
  set block [ord::get_db_block]
  set ties [lmap inst [$block getInsts] {
    expr {[string match u_regfile.u_revision.* [$inst getName]] ? $inst : [continue]}
  }]
  if {[llength $ties] != 8} {
    error "found [llength $ties] revision tie cells, expected 8"
  }
  foreach inst $ties {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  return $ties
}

proc add_revision_partners {ties} {
  set block [ord::get_db_block]
  foreach inst $ties {
    if {![regexp {g_bit\\?\[([0-9]+)} [$inst getName] -> bit]} {
      error "no bit number in [$inst getName]"
    }
    set other [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "TIELOx1" : "TIEHIx1"}]
    set partner [odb::dbInst_create $block [spare_master $other] revision_spare_tie_$bit]
    set box [$inst getBBox]
    $partner setOrient [$inst getOrient]
    $partner setLocation [$box xMax] [$box yMin]
    $partner setPlacementStatus PLACED
    set region [$inst getRegion]
    if {$region ne "NULL"} {
      $region addInst $partner
    }
    $partner setDoNotTouch 1
  }
}
