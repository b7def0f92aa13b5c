# Spare cell groups for metal-only changes, sourced by scan.tcl after the swap
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

# Group layout: two rows, each cell going to the row that is shorter so far,
# with the tie cells last
set input_count 0
foreach {function master_name} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell $master_name is not in the kit"
  }
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getIoType] eq "INPUT"} {
      incr input_count
    }
  }
}
set tie_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set members $spare_cells
for {set tie 0} {$tie < $tie_count} {incr tie} {
  lappend members tie_$tie [lindex $spare_tie 0]
}
set row_cells {{} {}}
set row_width {0 0}
foreach {function master_name} $members {
  set row [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
  lset row_cells $row [concat [lindex $row_cells $row] [list $function $master_name]]
  lset row_width $row [expr {[lindex $row_width $row] + [[$db findMaster $master_name] getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_width]
set group_height [expr {2 * $row_step}]

# Row pairs: two abutting row segments and the x range that both cover
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
}
set pairs {}
foreach y [lsort -integer [dict keys $rows_at]] {
  if {![dict exists $rows_at [expr {$y + $row_step}]]} continue
  foreach lower [dict get $rows_at $y] {
    foreach upper [dict get $rows_at [expr {$y + $row_step}]] {
      set x0 [expr {max([lindex $lower 0], [lindex $upper 0])}]
      set x1 [expr {min([lindex $lower 1], [lindex $upper 1])}]
      if {$x1 - $x0 >= $group_width} {
        lappend pairs [list $x0 $x1 $y [lindex $lower 2] [lindex $upper 2] [lindex $lower 3]]
      }
    }
  }
}

# Spots to keep clear: the mouth of each pin's channel, where the clock tree
# stage sets the pin gates, and the pin region boundaries, which a group may
# not straddle
set region_boxes {}
set gate_spots {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [regexp {g_pin\\?\[(\d)\\?\]} [$inst getName] -> pin] && "pin$pin" eq [$region getName]} {
      lappend macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  if {[llength $macros] != 2} {
    error "region [$region getName] has [llength $macros] macros"
  }
  set macros [lsort -integer -index 0 $macros]
  set tap_x [expr {([lindex $macros 0 1] + [lindex $macros 1 0]) / 2}]
  set tap_y [expr {[$box yMax] < ([$core yMin] + [$core yMax]) / 2 ? [$box yMax] - 2 * $row_step : [$box yMin] + $row_step}]
  lappend gate_spots [list $tap_x $tap_y]
}
set clearance [expr {round($spare_gate_clearance * $dbu)}]

proc box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

# Nearest free spot for a group to a target point, as {distance x y lower_orient
# upper_orient}, or an empty list. Each row pair offers the point nearest the
# target and the spots just beside any region edge or group on its rows.
proc snap {x origin up} {
  set sites [expr {($x - $origin) / double($::site)}]
  return [expr {$origin + round($up ? ceil($sites) : floor($sites)) * $::site}]
}
proc is_free {box} {
  global taken region_boxes gate_spots clearance
  foreach other $taken {
    if {[box_overlap $box $other]} {
      return 0
    }
  }
  foreach region $region_boxes {
    lassign $region x0 y0 x1 y1
    if {[box_overlap $box $region] && !($x0 <= [lindex $box 0] && $x1 >= [lindex $box 2]
                                       && $y0 <= [lindex $box 1] && $y1 >= [lindex $box 3])} {
      return 0
    }
  }
  foreach spot $gate_spots {
    lassign $spot x y
    if {[box_overlap $box [list [expr {$x - $clearance}] [expr {$y - $clearance}] \
                                [expr {$x + $clearance}] [expr {$y + $clearance}]]]} {
      return 0
    }
  }
  return 1
}
proc free_spot {target_x target_y} {
  global pairs group_width group_height taken region_boxes
  set best {}
  foreach pair $pairs {
    lassign $pair x0 x1 y lower upper origin
    set candidates [list [snap [expr {min(max($target_x - $group_width / 2, $x0), $x1 - $group_width)}] $origin 1]]
    foreach box [concat $taken $region_boxes] {
      if {[lindex $box 1] < $y + $group_height && [lindex $box 3] > $y} {
        lappend candidates [snap [lindex $box 2] $origin 1] [snap [expr {[lindex $box 0] - $group_width}] $origin 0]
      }
    }
    foreach x $candidates {
      if {$x < $x0 || $x + $group_width > $x1} continue
      set distance [expr {hypot($x + $group_width / 2 - $target_x, $y + $group_height / 2 - $target_y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} continue
      if {[is_free [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]]} {
        set best [list $distance $x $y $lower $upper]
      }
    }
  }
  return $best
}

# One group: its cells abutted on the two rows, fixed and dont-touch, every
# input on a tie cell's net and every output open. The database refuses to
# connect a dont-touch cell or net, so the marks come last. A group inside a
# pin region joins the region's group, because the placer keeps cells of no
# group out of a region.
set taken {}
set groups 0
proc add_group {spot} {
  global block db taken groups row_cells row_step spare_tie spare_tie_fanout region_boxes group_width group_height
  lassign $spot distance x y lower upper
  set index [format %02d $groups]
  set box [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
  set region_group NULL
  foreach region $region_boxes {
    if {[box_overlap $box $region]} {
      set region_group [lindex $region 4]
    }
  }
  set cells {}
  foreach row {0 1} orient [list $lower $upper] {
    set cell_x $x
    foreach {function master_name} [lindex $row_cells $row] {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${index}_$function]
      $inst setOrient $orient
      $inst setLocation $cell_x [expr {$y + $row * $row_step}]
      $inst setPlacementStatus FIRM
      if {$region_group ne "NULL"} {
        $region_group addInst $inst
      }
      dict set cells $function $inst
      incr cell_x [$master getWidth]
    }
  }
  set inputs {}
  dict for {function inst} $cells {
    if {[string match tie_* $function]} continue
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
  }
  set tie 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set net [odb::dbNet_create $block spare_${index}_low_$tie]
    [[dict get $cells tie_$tie] findITerm [lindex $spare_tie 1]] connect $net
    foreach term [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $term connect $net
    }
    $net setDoNotTouch 1
    incr tie
  }
  # Supplies first, since global_connect leaves dont-touch cells alone
  dict for {function inst} $cells {
    foreach term [$inst getITerms] {
      switch [[$term getMTerm] getSigType] {
        POWER { $term connect [$block findNet VDD] }
        GROUND { $term connect [$block findNet VSS] }
      }
    }
    $inst setDoNotTouch 1
  }
  lappend taken $box
  incr groups
  return [list [expr {$x + $group_width / 2}] [expr {$y + $group_height / 2}]]
}

# Regular grid over the core
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / ($spare_pitch * $dbu)))}]
set lines [expr {int(ceil($core_height / ($spare_pitch * $dbu)))}]
set max_shift [expr {$spare_max_shift * $dbu}]
set centres {}
set dropped 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set target_x [expr {[$core xMin] + ($column + 0.5) * $core_width / $columns}]
    set target_y [expr {[$core yMin] + ($line + 0.5) * $core_height / $lines}]
    set spot [free_spot $target_x $target_y]
    if {$spot eq "" || [lindex $spot 0] > $max_shift} {
      incr dropped
      continue
    }
    lappend centres [add_group $spot]
  }
}
puts [format "spare grid %d x %d at %.1f x %.1f um, %d groups, %d points on macros dropped" $columns $lines \
  [expr {$core_width / $columns / double($dbu)}] [expr {$core_height / $lines / double($dbu)}] $groups $dropped]

# Rows that the grid leaves too far from every group get a group of their own.
# Row centres are sampled every 10 um, and the reach is held 5 um short of
# spare_distance to cover the sampling.
set reach [expr {($spare_distance - 5.0) * $dbu}]
set step [expr {round(10.0 * $dbu)}]
proc uncovered {} {
  global block centres reach step
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      set near 0
      foreach centre $centres {
        if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        return [list $x $y]
      }
    }
  }
  return {}
}
set added 0
while {[set point [uncovered]] ne ""} {
  set spot [free_spot {*}$point]
  if {$spot eq ""} {
    error "no room for a spare group near [lmap value $point {expr {$value / double($dbu)}}] um"
  }
  lappend centres [add_group $spot]
  incr added
}
puts "spare groups: $groups, $added of them for rows off the grid"
