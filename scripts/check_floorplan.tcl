# Floorplan and scan targets, held against the scan checkpoint and the placed database
#   openroad -no_init -exit scripts/check_floorplan.tcl
#   with FLOORPLAN_ODB, PLACED_ODB and, for a different set of targets, CHECK_SETTINGS,
#   or with FINAL_ODB alone for the routed final database

source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  source $::env(CHECK_SETTINGS)
}

set failures 0
proc result {ok message} {
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
# Routing shapes of a signal net as {layer xMin yMin xMax yMax}. A via counts
# on both of its metal layers.
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_piece [odb::dbWirePathShape]
proc via_layers {via} {
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $::wire_paths begin $wire
    while {[$::wire_paths getNextPath $::wire_path]} {
      while {[$::wire_paths getNextShape $::wire_piece]} {
        set shape [$::wire_piece cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layers [via_layers $via]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
          lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [via_layers $via]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}
proc shape_overlaps {shape x0 y0 x1 y1} {
  lassign $shape layer xMin yMin xMax yMax
  expr {$xMin < $x1 && $xMax > $x0 && $yMin < $y1 && $yMax > $y0}
}
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  expr {[string match CORE* [$master getType]]
        && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]}
}

# Keep-out expected from the core: a square in the northeast corner, a fifth of
# the core height on a side, within a row of the grid
proc keepout_box {block} {
  set core [$block getCoreArea]
  set side [expr {round($::keepout_fraction * ([$core yMax] - [$core yMin]))}]
  return [list [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$core xMax] [$core yMax]]
}
proc near {box x0 y0 x1 y1} {
  set tolerance [expr {round($::row_height * $::dbu)}]
  expr {abs([$box xMin] - $x0) <= $tolerance && abs([$box yMin] - $y0) <= $tolerance
        && abs([$box xMax] - $x1) <= $tolerance && abs([$box yMax] - $y1) <= $tolerance}
}

set final [expr {[info exists ::env(FINAL_ODB)] && $::env(FINAL_ODB) ne ""}]

# Utilization at floorplan, from the scan checkpoint
if {$final} {
  puts "note  utilization at floorplan is not judged here, only by check-floorplan on the scan checkpoint"
} else {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
  set block [[$floorplan_db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [keepout_box $block] keepout_x0 keepout_y0 keepout_x1 keepout_y1
  set free_area [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {$keepout_x1 - $keepout_x0}]] * [um [expr {$keepout_y1 - $keepout_y0}]]}]
  set used_area 0.0
  foreach inst [$block getInsts] {
    if {[is_logic_cell $inst] || [[$inst getMaster] isBlock]} {
      set used_area [expr {$used_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $used_area / $free_area}]
  result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "utilization at floorplan %.1f%% of the core less the keep-out (target %.1f +/- %.1f)" \
       $utilization $target_utilization $utilization_tolerance]
}

# Everything else on the placed or the final database
if {$final} {
  if {![file exists $::env(FINAL_ODB)]} {
    puts "FAIL  no final database $::env(FINAL_ODB)"
    puts "CHECK_FLOORPLAN FAIL (1)"
    exit 1
  }
  read_db $::env(FINAL_ODB)
} else {
  read_db $::env(PLACED_ODB)
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [keepout_box $block] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# Keep-out: hard placement blockage, routing blockages, nothing inside. The
# blockage found stands for the keep-out in the checks that follow.
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [near $box {*}$keepout]} {
    set blocked 1
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
result $blocked [format "hard placement blockage over the keep-out, %.2f by %.2f um in the northeast corner, (%.2f, %.2f) to (%.2f, %.2f)" \
  [um [expr {$keepout_x1 - $keepout_x0}]] [um [expr {$keepout_y1 - $keepout_y0}]] \
  [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]]
foreach layer $keepout_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0
        && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
      set covered 1
    }
  }
  result $covered "routing blockage on $layer over the keep-out"
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] || [[$inst getMaster] getType] eq "PAD_SPACER"} continue
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend intruders [$inst getName]
  }
}
result [expr {[llength $intruders] == 0}] "no cell or macro in the keep-out [lrange $intruders 0 4]"
set wired {}
set wired_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set inside 0
  foreach shape [wire_shapes $net] {
    if {[shape_overlaps $shape {*}$keepout]} {
      set inside 1
      dict incr wired_layers [lindex $shape 0]
    }
  }
  if {$inside} {
    lappend wired [$net getName]
  }
}
result [expr {[llength $wired] == 0}] "no signal wire in the keep-out [lrange $wired 0 4]"

# Final database: no routing shape of a signal net on any signal layer in the
# keep-out, layer by layer
if {$final} {
  foreach layer $keepout_layers {
    set count [expr {[dict exists $wired_layers $layer] ? [dict get $wired_layers $layer] : 0}]
    result [expr {$count == 0}] "no signal routing shape on $layer in the keep-out ($count found)"
  }
}

# Pads: side and order
proc pad_instance {name} {
  set block [ord::get_db_block]
  if {[string match u_pad_* $name]} {
    return [$block findInst $name]
  }
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    return NULL
  }
  foreach term [[$port getNet] getITerms] {
    if {[[[$term getInst] getMaster] isPad]} {
      return [$term getInst]
    }
  }
  return NULL
}
proc pad_side {inst} {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set distances [list south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
                      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $best} {
      set nearest $side
      set best $distance
    }
  }
  return $nearest
}
set planned_pads 0
foreach {side names} [list south $pads_south north $pads_north west $pads_west east $pads_east] {
  set positions {}
  set misplaced {}
  foreach name $names {
    set inst [pad_instance $name]
    if {$inst eq "NULL"} {
      lappend misplaced "$name (missing)"
      continue
    }
    incr planned_pads
    if {[pad_side $inst] ne $side} {
      lappend misplaced "$name ([pad_side $inst])"
    }
    set box [$inst getBBox]
    lappend positions [expr {$side in {south north} ? [$box xMin] : [$box yMin]}]
  }
  result [expr {[llength $misplaced] == 0}] "pads on the $side edge [join $misplaced {, }]"
  result [expr {$positions eq [lsort -integer $positions]}] "pads on the $side edge in planned order"
}
set pad_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    incr pad_count
  }
}
result [expr {$pad_count == $planned_pads}] "$pad_count pad cells, $planned_pads in the pad plan"
set over {}
foreach name $pads_north {
  set inst [pad_instance $name]
  if {![string match u_pad_* $name] && $inst ne "NULL" && [[$inst getBBox] xMax] > $keepout_x0} {
    lappend over $name
  }
}
result [expr {[llength $over] == 0}] "no north signal pad over the keep-out $over"

# Final database: the east sites beside the northeast corner stay empty out to
# the die edge (pad fillers only, no pad, bond pad, port or signal wire), and
# every edge has core supply pads
if {$final} {
  set row_start [expr {$pad_offset + $pad_depth}]
  set pitch [expr {($die_height - 2 * $row_start) / $east_sites}]
  set empty_box [list [expr {[$die xMax] - round($row_start * $dbu)}] \
                      [expr {[$die yMin] + round(($row_start + [llength $pads_east] * $pitch) * $dbu)}] \
                      [$die xMax] [expr {[$die yMax] - round($row_start * $dbu)}]]
  set empty_sites [expr {$east_sites - [llength $pads_east]}]
  set occupants {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "PAD_SPACER"} continue
    if {[overlaps [$inst getBBox] {*}$empty_box]} {
      lappend occupants [$inst getName]
    }
  }
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[overlaps $box {*}$empty_box]} {
          lappend occupants "port [$port getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach shape [wire_shapes $net] {
      if {[shape_overlaps $shape {*}$empty_box]} {
        lappend occupants "wire of [$net getName]"
        break
      }
    }
  }
  lassign $empty_box empty_x0 empty_y0 empty_x1 empty_y1
  result [expr {[llength $occupants] == 0}] [format "%d empty pad sites of %d on the east edge, y %.1f to %.1f um, hold only pad fillers %s" \
    $empty_sites $east_sites [um $empty_y0] [um $empty_y1] [lrange [lsort -unique $occupants] 0 4]]

  set core_supply_cells {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
  set core_supply_pads 5
  set supply_count {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict for {supply cell} $core_supply_cells {
      if {$master eq $cell} {
        dict incr supply_count "[pad_side $inst] $supply"
        dict incr supply_count $supply
      }
    }
  }
  foreach side {south north west east} {
    set counts {}
    foreach supply [dict keys $core_supply_cells] {
      lappend counts [expr {[dict exists $supply_count "$side $supply"] ? [dict get $supply_count "$side $supply"] : 0}]
    }
    result [expr {[lindex $counts 0] > 0 && [lindex $counts 1] > 0}] \
      "core supply pads on the $side edge: [lindex $counts 0] VDD, [lindex $counts 1] VSS"
  }
  foreach supply [dict keys $core_supply_cells] {
    set count [expr {[dict exists $supply_count $supply] ? [dict get $supply_count $supply] : 0}]
    result [expr {$count == $core_supply_pads}] "$count core $supply pads ($core_supply_pads planned)"
  }
}

# Macros: rows, orientation, grid, channels
set grid [$tech getManufacturingGrid]
set rows {}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  incr macro_count
  set name [$inst getName]
  if {![regexp {g_pin\\?\[(\d)\\?\].*g_sram\\?\[(\d)\\?\]} $name -> pin memory]} {
    result 0 "macro $name belongs to no pin"
    continue
  }
  set box [$inst getBBox]
  set row [expr {$pin < 2 ? "south" : "north"}]
  set wanted [expr {$pin < 2 ? "R0" : "MX"}]
  result [expr {[$inst getOrient] eq $wanted}] "pin $pin macro $memory orientation [$inst getOrient] (planned $wanted)"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "pin $pin macro $memory fixed in place"
  lassign [$inst getLocation] x y
  result [expr {$x % $grid == 0 && $y % $grid == 0}] "pin $pin macro $memory on the manufacturing grid"
  result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "pin $pin macro $memory inside the core"
  dict lappend rows $row [list [$box xMin] [$box xMax] [$box yMin] $pin $memory]
}
result [expr {$macro_count == 8}] "$macro_count macros of $sram_cell"
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach row {south north} {
  if {![dict exists $rows $row]} continue
  set macros [lsort -integer -index 0 [dict get $rows $row]]
  set heights [lsort -unique [lmap macro $macros {lindex $macro 2}]]
  result [expr {[llength $heights] == 1}] "$row macros in one row"
  result [expr {$row eq "south" ? [lindex $heights 0] < $middle : [lindex $heights 0] > $middle}] "$row row on the $row side of the core"
  for {set index 1} {$index < [llength $macros]} {incr index} {
    lassign [lindex $macros [expr {$index - 1}]] x0 x1 y0 pin0 memory0
    lassign [lindex $macros $index] x2 x3 y2 pin1 memory1
    result [expr {[um [expr {$x2 - $x1}]] >= 40.0}] [format "%s channel %.1f um between macros %d and %d" $row [um [expr {$x2 - $x1}]] [expr {$index - 1}] $index]
  }
  foreach pin [lsort -unique [lmap macro $macros {lindex $macro 3}]] {
    set positions [lsearch -all -index 3 $macros $pin]
    result [expr {[llength $positions] == 2 && [lindex $positions 1] - [lindex $positions 0] == 1}] "pin $pin macros side by side"
  }
  if {$row eq "north"} {
    result [expr {[lindex $macros end 1] <= $keepout_x0}] "north row wholly west of the keep-out"
  }
}

# Pin regions: members inside, and the density each region reached
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set outside 0
  set area 0.0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
      if {![overlaps [$inst getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr outside
      }
    }
  }
  set density [expr {100.0 * $area / ([um [$box getDX]] * [um [$box getDY]])}]
  result [expr {$outside == 0 && $members > 0}] [format "region %s holds its %d cells (density %.0f%%)" [$region getName] $members $density]
}

# Routing layers
result [expr {$signal_layers eq {Metal1 Metal5}}] "signal routing on [join $signal_layers { to }]"
set top_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach shape [wire_shapes $net] {
    if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
result [expr {[llength $high] == 0}] "no signal wire above [lindex $signal_layers end] [lrange $high 0 4]"

# Scan: every flop swapped, one test enable, chains as planned once stitched.
# Spare flops have every input on a tie cell and stay out of the chains.
proc reaches_resets {net depth} {
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    if {[[$load getMTerm] getName] eq "RESET_B"} {
      return 1
    }
    set inst [$load getInst]
    if {$depth > 0 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      if {[reaches_resets [[$inst findITerm X] getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set plain {}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops [expr {[[$inst getMaster] getName] in [dict values $scan_flop_map]}]
    continue
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_flop_map $master]} {
    set output [$inst findITerm Q]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_resets [$output getNet] 8]} {
      puts "note  [$inst getName] drives the reset tree and stays out of the chains"
      continue
    }
    lappend plain [$inst getName]
  } elseif {$master in [dict values $scan_flop_map]} {
    lappend scan_flops $inst
  }
}
result [expr {[llength $plain] == 0}] "[llength $scan_flops] scan flops, [llength $plain] flops left without scan [lrange $plain 0 4]"
puts "note  $spare_flops spare flops left out of the scan checks, which make check-spare-cells covers"
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set enables {}
foreach inst [concat $scan_flops [lmap gate [$block getInsts] {expr {[[$gate getMaster] getName] eq $icg_cell ? $gate : [continue]}}]] {
  set net [[$inst findITerm SCE] getNet]
  dict incr enables [expr {$net eq "NULL" ? "unconnected" : [[source_net $net] getName]}]
}
result [expr {[dict size $enables] == 1 && ![dict exists $enables unconnected]}] "one test enable on every scan flop and clock gate ([dict keys $enables])"
set stitched 0
foreach inst $scan_flops {
  set net [[$inst findITerm SCD] getNet]
  set own [lmap pin {Q Q_N} {expr {[$inst findITerm $pin] ne "NULL" ? [[$inst findITerm $pin] getNet] : "NULL"}}]
  if {$net ne "NULL" && [source_net $net] ni $own} {
    incr stitched
  }
}
result [expr {$scan_chains == [llength $scan_in_ports] && $scan_chains == [llength $scan_out_ports]}] \
  "$scan_chains chains planned, scan in on [join $scan_in_ports {, }], scan out on [join $scan_out_ports {, }]"
foreach port [concat $scan_in_ports $scan_out_ports] {
  result [expr {[$block findBTerm $port] ne "NULL"}] "scan port $port exists"
}
if {$stitched == 0} {
  puts "note  chains not stitched yet, each scan flop holds its own output"
} else {
  result [expr {$stitched == [llength $scan_flops]}] "$stitched of [llength $scan_flops] scan flops stitched"
}

if {$failures > 0} {
  puts "CHECK_FLOORPLAN FAIL ($failures)"
  exit 1
}
puts "CHECK_FLOORPLAN PASS"
