# Scan chain stitching in placement order, after global placement
source [file dirname [info script]]/views.tcl
read_checkpoint $::env(INPUT_ODB)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_flop_map]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Clock source of a flop: the pad, mux or other cell that its clock comes from
# through buffers, inverters and clock gates, with the number of inversions
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {1} {
    set driver [driver_term $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$source findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {$master eq $::icg_cell} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return [list [$source getName] $inverted]
    }
  }
}

# Core-side net of a port's pad
proc core_net {pad pin} {
  set net [[$pad findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "pad [$pad getName] has no net on $pin"
  }
  return $net
}

# Scan flops, their domains and places. Spare flops stay out of the chains.
set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [$inst getName]]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  dict set flops $name inst $inst
  dict set flops $name domain [clock_domain $inst]
  dict set flops $name region [expr {$group eq "NULL" ? "" : [$group getName]}]
  dict set flops $name place [center $inst]
  dict incr domains [dict get $flops $name domain]
}
set main_domain ""
dict for {domain count} $domains {
  puts "clock domain $domain: $count scan flops"
  if {$main_domain eq "" || $count > [dict get $domains $main_domain]} {
    set main_domain $domain
  }
}

# Each synchronizer keeps its two stages together, first stage first, so that
# its first stage feeds nothing but its second and never ends a chain.
set items {}
set paired {}
foreach name [dict keys $flops] {
  if {![string match $sync_first_stages $name]} continue
  set second ""
  foreach load [[[dict get $flops $name inst] findITerm Q] getNet] {
    foreach term [$load getITerms] {
      if {[[$term getMTerm] getName] eq "D" && [dict exists $flops [[$term getInst] getName]]} {
        set second [[$term getInst] getName]
      }
    }
  }
  if {$second eq ""} {
    error "synchronizer stage $name has no second stage"
  }
  lappend items [list $name $second]
  lappend paired $name $second
  puts "synchronizer $name then $second"
}
foreach name [dict keys $flops] {
  if {$name ni $paired} {
    lappend items [list $name]
  }
}

# Sort the items into the SPI domain, the shared main domain and the pin regions
set spi_items {}
set shared_items {}
set region_items {}
foreach item $items {
  set first [lindex $item 0]
  set region [dict get $flops $first region]
  if {[dict get $flops $first domain] ne $main_domain} {
    lappend spi_items $item
  } elseif {$region eq ""} {
    lappend shared_items $item
  } else {
    dict lappend region_items $region $item
  }
}
proc item_x {item} {
  return [lindex [dict get $::flops [lindex $item 0] place] 0]
}
proc item_y {item} {
  return [lindex [dict get $::flops [lindex $item 0] place] 1]
}
proc item_size {items} {
  set size 0
  foreach item $items {
    incr size [llength $item]
  }
  return $size
}

# Chain lengths as equal as the flop count allows: the SPI flops are split
# between the SPI chains, and the shared flops top every chain up
set chains [llength $scan_in_ports]
set total [dict size $flops]
set spi_sorted [lsort -command {apply {{a b} {expr {[item_y $a] < [item_y $b] ? -1 : 1}}}} $spi_items]
set spi_chain_order [lsort -command {apply {{a b} {
  set ya [lindex [center [pad_of_port [lindex $::scan_in_ports $a]]] 1]
  set yb [lindex [center [pad_of_port [lindex $::scan_in_ports $b]]] 1]
  expr {$ya < $yb ? -1 : 1}}}} $scan_spi_chains]
for {set chain 0} {$chain < $chains} {incr chain} {
  set spi_part($chain) {}
}
set spi_size [item_size $spi_items]
set taken 0
foreach item $spi_sorted {
  set slot [expr {min($taken * [llength $spi_chain_order] / max($spi_size, 1), [llength $spi_chain_order] - 1)}]
  lappend spi_part([lindex $spi_chain_order $slot]) $item
  incr taken [llength $item]
}

set target [expr {double($total) / $chains}]
set region_y {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set region [lindex $scan_chain_regions $chain]
  if {![dict exists $region_items $region]} {
    error "region $region has no scan flops"
  }
  set box [lindex [[$block findRegion $region] getBoundaries] 0]
  set region_box($chain) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set quota($chain) [expr {max(0, round($target - [item_size [dict get $region_items $region]] - [item_size $spi_part($chain)]))}]
  lappend region_y [list $chain [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set fill_order [lmap entry [lsort -command {apply {{a b} {
  if {[lindex $a 1] != [lindex $b 1]} { return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : 1}] }
  expr {[lindex $a 2] < [lindex $b 2] ? -1 : 1}}}} $region_y] {lindex $entry 0}]
set shared_sorted [lsort -command {apply {{a b} {expr {[item_y $a] < [item_y $b] ? -1 : 1}}}} $shared_items]
for {set chain 0} {$chain < $chains} {incr chain} {
  set shared_part($chain) {}
}
set position 0
foreach chain $fill_order {
  set taken 0
  while {$position < [llength $shared_sorted] && ($taken < $quota($chain) || $chain eq [lindex $fill_order end])} {
    set item [lindex $shared_sorted $position]
    lappend shared_part($chain) $item
    incr taken [llength $item]
    incr position
  }
}

# Column strips across one half of a region, up and down in turn
proc strip_order {items west_to_east} {
  set width [expr {round($::scan_strip_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set strips {}
  foreach item $items {
    dict lappend strips [expr {[item_x $item] / $width}] $item
  }
  set keys [lsort -integer [dict keys $strips]]
  if {!$west_to_east} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -command {apply {{a b} {expr {[item_y $a] < [item_y $b] ? -1 : 1}}}} [dict get $strips $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

# A region's flops in a U: west to east through the half nearer the core's
# middle, and back through the half by the pads, so that every chain leaves
# the region at its west end, nearer its scan-out pad
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
proc region_order {items box} {
  lassign $box x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  set inner {}
  set outer {}
  foreach item $items {
    set upper [expr {[item_y $item] >= $middle}]
    if {$upper == ($middle < $::core_middle)} {
      lappend inner $item
    } else {
      lappend outer $item
    }
  }
  return [concat [strip_order $inner 1] [strip_order $outer 0]]
}

# Each chain ends on the flop nearest its scan-out pad: the single shared flop
# nearest it, such as the ERROR register beside its own pad, where that lies
# nearer than the end of the chain's region, else the region's end. A chain
# that ends on a shared flop it lacks trades its own flop furthest from that
# pad with the chain that holds it, so lengths stay.
proc pad_distance {item pad} {
  lassign [center $pad] x y
  return [expr {abs([item_x $item] - $x) + abs([item_y $item] - $y)}]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set region_part($chain) [region_order [dict get $region_items [lindex $scan_chain_regions $chain]] $region_box($chain)]
}
set claimed {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pad [pad_of_port [lindex $scan_out_ports $chain]]
  set best ""
  foreach item $shared_items {
    if {[llength $item] != 1 || $item in $claimed} continue
    if {$best eq "" || [pad_distance $item $pad] < [pad_distance $best $pad]} {
      set best $item
    }
  }
  set region_end [lindex $region_part($chain) end]
  set shared_last($chain) [expr {$best ne "" && [pad_distance $best $pad] < [pad_distance $region_end $pad]}]
  puts [format "chain %d: region end %.0f um from %s, nearest shared flop %.0f um, ends on %s" $chain \
    [expr {[pad_distance $region_end $pad] / double([$block getDbUnitsPerMicron])}] [lindex $scan_out_ports $chain] \
    [expr {$best eq "" ? -1 : [pad_distance $best $pad] / double([$block getDbUnitsPerMicron])}] \
    [expr {$shared_last($chain) ? "the shared flop" : "the region"}]]
  if {!$shared_last($chain)} continue
  lappend claimed $best
  if {$best in $shared_part($chain)} continue
  for {set donor 0} {$donor < $chains} {incr donor} {
    set index [lsearch -exact $shared_part($donor) $best]
    if {$index >= 0} break
  }
  set furthest ""
  foreach item $shared_part($chain) {
    if {[llength $item] == 1 && $item ni $claimed && ($furthest eq "" || [pad_distance $item $pad] > [pad_distance $furthest $pad])} {
      set furthest $item
    }
  }
  set shared_part($donor) [lreplace $shared_part($donor) $index $index {*}[expr {$furthest eq "" ? {} : [list $furthest]}]]
  if {$furthest ne ""} {
    set shared_part($chain) [lsearch -all -inline -not -exact $shared_part($chain) $furthest]
  }
  lappend shared_part($chain) $best
}

# Nearest neighbour order for the SPI and shared flops, from a start point
proc nearest_order {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([item_x $item] - $x) + abs([item_y $item] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    set items [lreplace $items $best $best]
    set x [item_x $item]
    set y [item_y $item]
  }
  return $order
}

# Cells added by the stitching
set lockup_master [$db findMaster $scan_lockup_cell]
set tie_master [$db findMaster [lindex $tie_high 0]]
set buffer_master [$db findMaster sg13g2_buf_1]
proc add_cell {master name near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[$near getGroup] ne "NULL"} {
    [$near getGroup] addInst $inst
  }
  return $inst
}
proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
proc drives_clock_pin {net {depth 1}} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[[$term getMTerm] getName] in {CLK GATE_N}} {
      return 1
    }
    if {$depth > 0 && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [drives_clock_pin $output 0]} {
        return 1
      }
    }
  }
  return 0
}

# Link each chain
set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port [lindex $scan_in_ports $chain]
  set out_port [lindex $scan_out_ports $chain]
  set in_pad [pad_of_port $in_port]
  lassign [center $in_pad] x y

  set spi_order [nearest_order $spi_part($chain) $x $y]
  set region [lindex $scan_chain_regions $chain]
  set region_flops $region_part($chain)

  # Where the chain ends on a shared flop, the shared flops come last, ordered
  # back from the scan-out pad. The west scan-out pads lie over a millimetre
  # from the west end of an east pin region, which cost the capture path
  # through the test mux its setup margin. Otherwise they come before the
  # region, on from the last SPI flop or the scan-in pad.
  if {$shared_last($chain)} {
    lassign [center [pad_of_port $out_port]] out_x out_y
    set shared_order [lreverse [nearest_order $shared_part($chain) $out_x $out_y]]
    set parts [list $spi_order $region_flops $shared_order]
  } else {
    if {[llength $spi_order] > 0} {
      set x [item_x [lindex $spi_order end]]
      set y [item_y [lindex $spi_order end]]
    }
    set shared_order [nearest_order $shared_part($chain) $x $y]
    set parts [list $spi_order $shared_order $region_flops]
  }
  set order {}
  foreach item [concat {*}$parts] {
    lappend order {*}$item
  }

  # Scan-in. A scan-in pad that also drives a clock gets a buffer of its own,
  # so that the scan data load stays off the clock net.
  set previous_net [core_net $in_pad p2c]
  if {[drives_clock_pin $previous_net]} {
    set first [dict get $flops [lindex $order 0] inst]
    set buffer [add_cell $buffer_master scan_in_buffer_$chain $first]
    [$buffer findITerm A] connect $previous_net
    set previous_net [add_net scan_in_$chain]
    [$buffer findITerm X] connect $previous_net
  }

  # Flop to flop, with a lockup latch wherever the clock source or edge changes.
  # The latch is open while its launching clock is low, which gives the next
  # domain half a cycle of hold.
  set previous ""
  set chain_lockups 0
  foreach name $order {
    set inst [dict get $flops $name inst]
    if {$previous ne "" && [dict get $flops $name domain] ne [dict get $flops $previous domain]} {
      set launch [dict get $flops $previous inst]
      set latch [add_cell $lockup_master scan_lockup_${chain}_$chain_lockups $launch]
      set tie [add_cell $tie_master scan_lockup_${chain}_${chain_lockups}_tie $launch]
      set tie_net [add_net scan_lockup_${chain}_${chain_lockups}_reset_b]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set previous_net [add_net scan_lockup_${chain}_${chain_lockups}_q]
      [$latch findITerm Q] connect $previous_net
      puts "chain $chain lockup after $previous ([dict get $flops $previous domain] to [dict get $flops $name domain])"
      incr chain_lockups
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [add_net ${name}_scan_q]
    }
    set previous_net [$output getNet]
    set previous $name
  }
  if {[string match $sync_first_stages $previous]} {
    error "chain $chain ends on the synchronizer stage $previous"
  }

  # Scan-out: the test mux's scan input moves from its tie cell to the chain's tail
  set out_pad [pad_of_port $out_port]
  set mux [[driver_term [core_net $out_pad c2p]] getInst]
  if {![string match sg13g2_mux2* [[$mux getMaster] getName]]} {
    error "scan-out $out_port is not driven by a test mux ([$mux getName])"
  }
  set scan_input [$mux findITerm A1]
  set tie_net [$scan_input getNet]
  set tie [[driver_term $tie_net] getInst]
  if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
    error "test mux [$mux getName] scan input is driven by [$tie getName], not a tie cell"
  }
  $scan_input disconnect
  $scan_input connect $previous_net
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set line [format "chain %d in %s out %s length %d lockups %d spi %d shared %d region %s %d first %s last %s" \
    $chain $in_port $out_port [llength $order] $chain_lockups [item_size $spi_order] [item_size $shared_order] \
    $region [item_size $region_flops] [lindex $order 0] [lindex $order end]]
  puts "SCAN $line"
  puts $report $line
  incr lockups $chain_lockups
}
close $report
puts "SCAN total $total flops in $chains chains, $lockups lockup latches"

write_db [stage_output 3_2_stitch.odb]
