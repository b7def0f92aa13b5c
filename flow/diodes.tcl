# Antenna diodes at the hard blocks
#
# check_antennas reads a hard block's antenna figures from its LEF and sees
# neither the wire nor the gates inside it. The kit's rule on the GDS counts
# them: an SRAM's own wire takes up to 41% of the cumulative metal-to-gate
# ratio at its inputs, and a driver or diode protects a gate only from the
# metal layer that joins them. So every signal input of a hard block (an SRAM
# or a pad cell) gets a diode of its own beside it, and so does every
# standard-cell input that a hard block's output drives, since that driver
# joins the route only at the block's pin. A new route moves the faults to
# other nets, so this protects every such pin, not only those that a check
# finds over the limit.
#
# hard_diode_targets lists the pins to protect as {iterm x y}, with the pin's
# centre in database units. hard_diode_missing gives those without a diode on
# their net within hard_diode_distance of them, one diode for each pin.
# add_hard_diodes creates a diode at each pin it is given and returns the new
# instances; they are placed at the pin and need legalizing.

# A pin's diode lies within this distance (um) of it. The nearest standard-cell
# row lies 10 um from an SRAM pin (the macro halo) and 35 um from a pad cell's
# core-side pin (the gap between pads and core).
set hard_diode_distance 60.0

proc hard_diode_protected {term} {
  set net [$term getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  return [expr {[$net getSigType] in {SIGNAL CLOCK RESET SCAN TIEOFF}}]
}

proc hard_diode_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hard_diode_targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isPad]} continue
    foreach term [$inst getITerms] {
      if {![hard_diode_protected $term]} continue
      set direction [[$term getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lappend targets [list $term {*}[hard_diode_centre $term]]
      } elseif {$direction eq "OUTPUT"} {
        foreach sink [[$term getNet] getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[$sink_master isBlock] || [$sink_master isPad]} continue
          if {[$sink_master getName] eq $::antenna_diode} continue
          if {![$sink isInputSignal]} continue
          lappend targets [list $sink {*}[hard_diode_centre $sink]]
        }
      }
    }
  }
  return $targets
}

# Each target takes the nearest diode on its net within the distance that no
# other target has taken, targets in order of name
proc hard_diode_missing {block} {
  set limit [expr {$::hard_diode_distance * [$block getDbUnitsPerMicron]}]
  set taken {}
  set missing {}
  set worst 0
  set targets [lsort -command {apply {{a b} {
    string compare [[lindex $a 0] getName] [[lindex $b 0] getName]
  }}} [hard_diode_targets $block]]
  foreach target $targets {
    lassign $target term x y
    set best ""
    set best_distance 0
    foreach other [[$term getNet] getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getName] ne $::antenna_diode} continue
      if {[dict exists $taken [$inst getName]]} continue
      lassign [hard_diode_centre $other] dx dy
      set distance [expr {hypot($dx - $x, $dy - $y)}]
      if {$distance > $limit} continue
      if {$best eq "" || $distance < $best_distance ||
          ($distance == $best_distance && [string compare [$inst getName] [$best getName]] < 0)} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend missing $target
    } else {
      dict set taken [$best getName] 1
      set worst [expr {max($worst, $best_distance)}]
    }
  }
  set ::hard_diode_targets_count [llength $targets]
  set ::hard_diode_worst_um [expr {$worst / double([$block getDbUnitsPerMicron])}]
  return $missing
}

proc hard_diode_region_group {block x y} {
  set limit [expr {$::hard_diode_distance * [$block getDbUnitsPerMicron]}]
  set best "NULL"
  set best_distance 0
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance <= $limit && ($best eq "NULL" || $distance < $best_distance)} {
        set best [lindex [$region getGroups] 0]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc add_hard_diodes {block targets} {
  set master [[ord::get_db] findMaster $::antenna_diode]
  set added {}
  set index 0
  foreach target $targets {
    lassign $target term x y
    while {[$block findInst hard_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master hard_diode_$index]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    # The diode joins the pin region of the pin's cell, or for a hard block's
    # pin the region nearest to the pin within the distance, so that
    # legalization keeps it in the rows beside the pin
    set group [[$term getInst] getGroup]
    if {[[[$term getInst] getMaster] isBlock] || [[[$term getInst] getMaster] isPad]} {
      set group [hard_diode_region_group $block $x $y]
    }
    if {$group ne "NULL"} {
      $group addInst $diode
    }
    [$diode findITerm A] connect [$term getNet]
    lappend added $diode
  }
  return $added
}

# Diodes for every pin that has none, placed at their pins; the caller
# legalizes them
proc hard_diodes_top_up {label} {
  set block [ord::get_db_block]
  set missing [hard_diode_missing $block]
  set added [add_hard_diodes $block $missing]
  puts "DIODES $label: $::hard_diode_targets_count pins at hard blocks, [llength $added] diodes added"
  return $added
}

# After legalization: every pin must have its diode within the distance
proc hard_diodes_report {label} {
  set block [ord::get_db_block]
  set missing [hard_diode_missing $block]
  puts [format "DIODES %s: %d pins at hard blocks, %d without a diode within %.0f um, farthest diode %.1f um" \
    $label $::hard_diode_targets_count [llength $missing] $::hard_diode_distance $::hard_diode_worst_um]
  foreach target $missing {
    set term [lindex $target 0]
    puts "DIODES missing [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [llength $missing]
}
