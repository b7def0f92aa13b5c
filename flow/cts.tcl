# Clock tree: coarse gates at their taps, the tree, SRAM clocks ahead of the registers
source [file dirname [info script]]/views.tcl
read_checkpoint $::env(INPUT_ODB)

set sdc_mode func
set sdc_test_free 1
source $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_dbu [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

proc find_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc in_pin {pin} {
  return "^u_core\\.g_pin\\\\?\\\[$pin\\\\?\\\]\\.u_pin/"
}

# Coarse gates at the taps. Each pin's gate and its sub-channel gates sit in a
# row at the mouth of the channel between the pin's two macros, on the inner
# edge of its region, where the tree's branch for that pin comes down.
foreach region [$block getRegions] {
  regexp {\d+} [$region getName] pin
  set box [lindex [$region getBoundaries] 0]
  set macros {}
  foreach inst [find_instances [in_pin $pin]] {
    if {[$inst isBlock]} {
      lappend macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set macros [lsort -integer -index 0 $macros]
  if {[llength $macros] != 2} {
    error "pin $pin has [llength $macros] macros"
  }
  set tap_x [expr {([lindex $macros 0 1] + [lindex $macros 1 0]) / 2}]
  if {[$box yMax] < $core_middle} {
    set tap_y [expr {[$box yMax] - 2 * $row_dbu}]
  } else {
    set tap_y [expr {[$box yMin] + $row_dbu}]
  }
  set gates [concat [find_instances "[in_pin $pin]u_pin_gate\\.u_gate$"] \
                    [sort_by_name [find_instances "[in_pin $pin]g_subch.*\\.u_subch_gate\\.u_gate$"]]]
  set width 0
  foreach gate $gates {
    incr width [[$gate getMaster] getWidth]
  }
  set x [expr {$tap_x - $width / 2}]
  foreach gate $gates {
    $gate setLocation $x $tap_y
    $gate setPlacementStatus PLACED
    incr x [[$gate getMaster] getWidth]
  }
  puts [format "pin %d tap at %.1f %.1f um, %d gates" $pin [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] [llength $gates]]
}
detailed_placement

# The macros come off the clock while the tree is built, and join it below
# their pin gate afterwards, ahead of the registers that drive them
set sram_clock_pins {A_CLK A_BIST_CLK}
set sram_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  dict set sram_nets [$inst getName] [[[$inst findITerm A_CLK] getNet] getName]
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] disconnect
  }
}

# Tree. Each clock net gets a tree of its own: registers in clusters of up to
# tree_fanout under a leaf buffer, leaves under branch buffers as many at a
# time, and clock gates on the net's root buffer, which sits beside the gate or
# pad that drives the net. Only the net from the CLK pad is long enough for
# repeaters, which stand every tree_repeater_distance along its routes to the
# taps.
proc sink_location {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return "NULL"
}

# Clock gates and the test clock mux start clock nets of their own
proc starts_clock_net {inst} {
  if {[$inst isBlock] || [$inst isPad]} {
    return 0
  }
  return [expr {[$inst findITerm GCLK] ne "NULL" || [string match sg13g2_mux2* [[$inst getMaster] getName]]}]
}

# As few groups of at most size items as will do, of nearly equal size, cut
# along the longer side of the items' spread
proc split_groups {items size} {
  set count [expr {([llength $items] + $size - 1) / $size}]
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -integer -index $index $items]
  set cut [expr {([llength $items] * ($count / 2) + $count - 1) / $count}]
  return [concat [split_groups [lrange $items 0 $cut-1] $size] [split_groups [lrange $items $cut end] $size]]
}

# Groups wider than span in either direction are halved until they fit, so
# that no leaf drives a long wire
proc narrow_groups {groups span} {
  set narrow {}
  foreach group $groups {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    if {[llength $group] > 1 && max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) > $span} {
      set half [expr {([llength $group] + 1) / 2}]
      lappend narrow {*}[narrow_groups [split_groups $group $half] $span]
    } else {
      lappend narrow $group
    }
  }
  return $narrow
}

proc centre_of {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc tree_buffer {master location} {
  set block [ord::get_db_block]
  while {[$block findInst clkbuf_$::tree_buffers] ne "NULL"} {
    incr ::tree_buffers
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$::tree_buffers]
  set core [$block getCoreArea]
  lassign $location x y
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$::tree_buffers]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  dict incr ::tree_count $master
  return $inst
}

# A child input on a buffer's net, behind repeaters along an L-shaped route
# where the net is the one from the pad
proc attach {driver term repeat} {
  lassign [$driver getLocation] x y
  lassign [sink_location $term] to_x to_y
  set step [expr {round($::tree_repeater_distance * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set net [[output_of $driver] getNet]
  while {$repeat && abs($to_x - $x) + abs($to_y - $y) > $step} {
    set move [expr {min($step, abs($to_x - $x))}]
    set x [expr {$x + ($to_x > $x ? $move : -$move)}]
    set rest [expr {min($step - $move, abs($to_y - $y))}]
    set y [expr {$y + ($to_y > $y ? $rest : -$rest)}]
    set repeater [tree_buffer $::tree_repeater_buffer [list $x $y]]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
  }
  $term disconnect
  $term connect $net
}

proc build_clock_net {net repeat} {
  set registers {}
  set gates {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[starts_clock_net [$term getInst]]} {
      lappend gates [list $term {*}[sink_location $term]]
    } else {
      lappend registers [list $term {*}[sink_location $term]]
    }
  }
  if {[llength $registers] + [llength $gates] <= 1} {
    return
  }

  # Leaves, and branches over them while they outnumber the root's room
  set tops {}
  set span [expr {round($::tree_leaf_span * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach group [narrow_groups [split_groups $registers $::tree_fanout] $span] {
    set leaf [tree_buffer $::tree_leaf_buffer [centre_of $group]]
    foreach item $group {
      attach $leaf [lindex $item 0] 0
    }
    lappend tops [list [$leaf findITerm A] {*}[centre_of $group]]
  }
  # Where gates share the net, the leaves go under branches of their own, so
  # that one chain of delay cells can hold them back to the gated registers
  set room [expr {$::tree_fanout - min([llength $gates], $::tree_fanout / 2)}]
  if {[llength $gates] > 0 && [llength $tops] > 1} {
    set room [expr {([llength $tops] + $::tree_fanout - 1) / $::tree_fanout}]
  }
  while {[llength $tops] > $room} {
    set branches {}
    foreach group [split_groups $tops $::tree_fanout] {
      set branch [tree_buffer $::tree_branch_buffer [centre_of $group]]
      foreach item $group {
        attach $branch [lindex $item 0] $repeat
      }
      lappend branches [list [$branch findITerm A] {*}[centre_of $group]]
    }
    set tops $branches
    set room $::tree_fanout
  }

  # On the pad's net, each pin's coarse gates hang on a tap buffer, and the
  # taps on one buffer at the core's centre, so that the four pins see routes
  # of about the same length
  if {$repeat} {
    set taps {}
    set shared {}
    foreach item $gates {
      set group [[[lindex $item 0] getInst] getGroup]
      if {$group eq "NULL"} {
        lappend shared $item
      } else {
        dict lappend taps [$group getName] $item
      }
    }
    set core [[ord::get_db_block] getCoreArea]
    set centre_place [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    set centre [tree_buffer $::tree_branch_buffer $centre_place]
    dict for {name items} $taps {
      set tap [tree_buffer $::tree_branch_buffer [centre_of $items]]
      foreach item $items {
        attach $tap [lindex $item 0] 0
      }
      attach $centre [$tap findITerm A] 1
    }
    set gates $shared
    lappend tops [list [$centre findITerm A] {*}$centre_place]
  }

  # Gates beyond the root's room get branches of their own
  if {[llength $gates] > $::tree_fanout - [llength $tops]} {
    foreach group [split_groups $gates $::tree_fanout] {
      set branch [tree_buffer $::tree_branch_buffer [centre_of $group]]
      foreach item $group {
        attach $branch [lindex $item 0] $repeat
      }
      lappend tops [list [$branch findITerm A] {*}[centre_of $group]]
    }
  } else {
    set tops [concat $tops $gates]
  }

  # Root, sized to its fanout so that small nets are not faster than large ones
  set master $::tree_root_buffer
  foreach {limit size} $::tree_root_sizes {
    if {[llength $tops] <= $limit} {
      set master $size
      break
    }
  }
  set root [tree_buffer $master [$driver getLocation]]
  foreach item $tops {
    attach $root [lindex $item 0] $repeat
  }
  [$root findITerm A] connect $net
}

set tree_buffers 0
set tree_count {}
set clock_root [[[pad_of_port CLK] findITerm p2c] getNet]
set pending [list $clock_root]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isOutputSignal] && [starts_clock_net $inst] && [[output_of $inst] getNet] ne "NULL"} {
      lappend pending [[output_of $inst] getNet]
    }
  }
  build_clock_net $net [expr {$net eq $clock_root}]
}
puts "TREE buffers by master: $tree_count"

adopt_into_regions
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency balancing, from the leaves up. Registers behind one gate or two,
# and under small or large gated nets, still arrive a few tenths of a ns
# apart. Below each node of the tree, every branch that ends more than
# clock_balance_tolerance before the node's latest branch gets a chain of
# delay cells at its input, so that branches are matched where they part and
# one chain serves all the registers under it.
proc clock_child {term} {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  set pin [[$term getMTerm] getName]
  if {[regexp {^sg13g2_(buf|dlygate|inv)} $master] || ($master eq $::icg_cell && $pin eq "CLK")} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return [list node [$output getNet]]
      }
    }
    return {}
  }
  if {$pin in {CLK GATE_N}} {
    return [list sink [get_pins "[$inst getName]/$pin"]]
  }
  return {}
}

# Returns the latest register arrival below a net, after matching its branches
proc balance_branches {net} {
  set latest -1.0
  set branches {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set child [clock_child $term]
    if {[llength $child] == 0} continue
    if {[lindex $child 0] eq "sink"} {
      set latest [expr {max($latest, [dict get $::sink_arrival [get_full_name [lindex $child 1]]])}]
    } else {
      set arrival [balance_branches [lindex $child 1]]
      if {$arrival >= 0} {
        lappend branches [list $term $arrival]
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  foreach branch $branches {
    lassign $branch term arrival
    if {$latest - $arrival > $::clock_balance_tolerance} {
      insert_delay $term [expr {$latest - $arrival}]
    }
  }
  return $latest
}

# Balancing starts below the last buffer that a whole tree passes through,
# since a delay there would only make every register later. The SPI clock
# mux's tree is matched on its own, and brought to the mean arrival later.
proc balance_top_of {net} {
  while 1 {
    set children {}
    foreach term [$net getITerms] {
      if {![$term isOutputSignal] && [llength [clock_child $term]] > 0} {
        lappend children [clock_child $term]
      }
    }
    if {[llength $children] != 1 || [lindex $children 0 0] ne "node"} {
      return $net
    }
    set net [lindex $children 0 1]
  }
}
set balance_top [balance_top_of $clock_root]
set spi_top [balance_top_of [[output_of [$block findInst u_core.u_spi_clk_mux.u_mux]] getNet]]
set base_tolerance $clock_balance_tolerance
foreach pass {1 2} {
  set sink_arrival {}
  foreach pin [all_registers -clock_pins] {
    dict set sink_arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  balance_branches $spi_top
  set latest [balance_branches $balance_top]
  puts [format "clock balance pass %d: latest %.3f ns, %d delay cells" $pass $latest $delay_cells]
  adopt_into_regions
  detailed_placement
  estimate_parasitics -placement
  set clock_balance_tolerance [expr {2 * $clock_balance_tolerance}]
}
set clock_balance_tolerance $base_tolerance

# SRAM clocks: one buffer for each macro on its pin gate's net. It hangs on the
# output of the net's root buffer, since the gate itself is too weak for the
# wire to the macro.
proc root_net_of {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend sinks [$term getInst]
    }
  }
  if {[llength $sinks] == 1 && [string match clkbuf_* [[lindex $sinks 0] getName]]} {
    return [[output_of [lindex $sinks 0]] getNet]
  }
  return $net
}
set buffer_master [$db findMaster $sram_clock_buffer]
dict for {name net_name} $sram_nets {
  set macro [$block findInst $name]
  set pin_box [[$macro findITerm A_CLK] getBBox]
  set buffer_name [string map {.u_macro .u_clock_lead} $name]
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  if {[$pin_box yMin] < $core_middle} {
    $buffer setLocation [$pin_box xMin] [expr {[[$macro getBBox] yMin] - 4 * $row_dbu}]
  } else {
    $buffer setLocation [$pin_box xMin] [expr {[[$macro getBBox] yMax] + 3 * $row_dbu}]
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [root_net_of [$block findNet $net_name]]
  set lead_net [odb::dbNet_create $block "${buffer_name}_clk"]
  $lead_net setSigType CLOCK
  [$buffer findITerm X] connect $lead_net
  foreach pin $sram_clock_pins {
    [$macro findITerm $pin] connect $lead_net
  }
}
adopt_into_regions
detailed_placement
estimate_parasitics -placement

# Each macro's clock lead over the mean of its pin's registers, trimmed to
# sram_clock_lead with delay cells ahead of its clock buffer
proc pin_register_mean {pin} {
  set sum 0.0
  set count 0
  foreach clock_pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $clock_pin] getInst]
    if {[$inst isBlock] || [$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne "pin$pin"} continue
    if {[llength [get_property $clock_pin clocks]] == 0} continue
    set sum [expr {$sum + [get_property $clock_pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
set clock_delay_cells $sram_trim_cells
foreach pass {1 2 3} {
  foreach pin {0 1 2 3} {
    set mean($pin) [pin_register_mean $pin]
  }
  dict for {name net_name} $sram_nets {
    regexp {g_pin\\?\[(\d)} $name -> pin
    set buffer [$block findInst [string map {.u_macro .u_clock_lead} $name]]
    set arrival [get_property [get_pins "$name/A_CLK"] arrival_max_rise]
    set lead [expr {$mean($pin) - $arrival}]
    set cells 0
    if {$lead > $sram_clock_lead + $clock_balance_tolerance} {
      set cells [insert_delay [$buffer findITerm A] [expr {$lead - $sram_clock_lead}]]
    }
    puts [format "SRAM %s clock lead %.3f ns, %d delay cells added" $name $lead $cells]
  }
  adopt_into_regions
  detailed_placement
  estimate_parasitics -placement
}

# Forwarded-clock branches. Each edge's forwarded-clock gate and the event
# output registers of its two pins hang on one branch of their own. The
# registers get a copy of their pin's gate there, and the forwarded-clock gate
# sits behind two buffers that stand in for that gate and the leaf buffer, so
# that data and clock leave from matched points at every corner.
proc launch_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    } elseif {[string match sg13g2_mux2* $master]} {
      set net [[$driver findITerm A0] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc clock_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set fclk_registers {}
foreach {edge pins} $fclk_edges {
  set gate [$block findInst u_core.u_fclk_${edge}_gate.u_gate]
  set trunk [[$gate findITerm CLK] getNet]
  set gate_place [$gate getLocation]
  set branch_buffer [clock_cell $fclk_branch_buffer fclk_${edge}_branch_buffer $gate_place]
  [$branch_buffer findITerm A] connect $trunk
  set branch [clock_net fclk_${edge}_branch]
  [$branch_buffer findITerm X] connect $branch

  set net $branch
  foreach {stage master} [list gate $fclk_gate_stand_in leaf $fclk_leaf_buffer] {
    set buffer [clock_cell $master fclk_${edge}_${stage}_match $gate_place]
    [$buffer findITerm A] connect $net
    set net [clock_net fclk_${edge}_${stage}_match]
    [$buffer findITerm X] connect $net
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $net

  dict set fclk_registers $edge {}
  foreach pin $pins {
    set registers {}
    foreach port [event_ports] {
      if {[string match "P${pin}_*" $port]} {
        set register [launch_register [[[pad_of_port $port] findITerm c2p] getNet]]
        if {$register eq ""} {
          error "no register launches $port"
        }
        lappend registers $register
      }
    }
    set pin_gate [lindex [find_instances "[in_pin $pin]u_pin_gate\\.u_gate$"] 0]
    set out_gate [clock_cell $icg_cell fclk_${edge}_out_gate_$pin [centroid $registers]]
    foreach term {GATE SCE} {
      [$out_gate findITerm $term] connect [[$pin_gate findITerm $term] getNet]
    }
    [$out_gate findITerm CLK] connect $branch
    set gated [clock_net fclk_${edge}_out_clk_$pin]
    [$out_gate findITerm GCLK] connect $gated

    # Two leaf buffers, one for each half of the pin's output pads
    set registers [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] < [lindex [$b getLocation] 0] ? -1 : 1}}}} $registers]
    set half [expr {([llength $registers] + 1) / 2}]
    foreach part [list [lrange $registers 0 $half-1] [lrange $registers $half end]] index {0 1} {
      set leaf [clock_cell $fclk_leaf_buffer fclk_${edge}_leaf_${pin}_$index [centroid $part]]
      [$leaf findITerm A] connect $gated
      set leaf_net [clock_net fclk_${edge}_leaf_${pin}_$index]
      [$leaf findITerm X] connect $leaf_net
      foreach register $part {
        [$register findITerm CLK] disconnect
        [$register findITerm CLK] connect $leaf_net
        dict lappend fclk_registers $edge $register
      }
    }
  }
  puts [format "FCLK %s branch with %d output registers" $edge [llength [dict get $fclk_registers $edge]]]
}
adopt_into_regions
detailed_placement
estimate_parasitics -placement

# Port registers to the mean arrival of the CLK registers. Each edge's branch
# takes its delay at the branch buffer, and the forwarded-clock gate is trimmed
# to its registers. Other early port registers of CLK get a branch buffer of
# their own with its delay, and the SPI registers, which run on CLK in the test
# modes alone, take theirs on the clock mux's CLK leg.
unset_case_analysis [get_ports TEST_MODE]
set clock_mean [mean_arrival [clk_register_pins]]
foreach pass {1 2} {
  foreach {edge pins} $fclk_edges {
    set registers [dict get $fclk_registers $edge]
    set need [expr {$clock_mean - [mean_arrival [lmap register $registers {clock_pin_of $register}]]}]
    set cells 0
    if {$need > $clock_balance_tolerance} {
      set cells [insert_delay [[$block findInst fclk_${edge}_branch_buffer] findITerm A] $need]
    }
    puts [format "FCLK %s pass %d: registers %.3f ns from the mean, %d delay cells" $edge $pass [expr {-$need}] $cells]
  }
  adopt_into_regions
  detailed_placement
  estimate_parasitics -placement
}
foreach pass {1 2} {
  foreach {edge pins} $fclk_edges {
    set registers [dict get $fclk_registers $edge]
    set gate [$block findInst u_core.u_fclk_${edge}_gate.u_gate]
    set need [expr {[mean_arrival [lmap register $registers {clock_pin_of $register}]] - [get_property [clock_pin_of $gate] arrival_max_rise]}]
    set cells 0
    if {$need > $clock_balance_tolerance} {
      set cells [insert_delay [[$block findInst fclk_${edge}_gate_match] findITerm A] $need]
    }
    puts [format "FCLK %s pass %d: registers %.3f ns after their forwarded-clock gate, %d delay cells" $edge $pass $need $cells]
  }
  adopt_into_regions
  detailed_placement
  estimate_parasitics -placement
}

set fclk_all [concat {*}[dict values $fclk_registers]]
set port_branch {}
set port_clk {}
set port_spi {}
foreach register [port_registers] {
  if {$register in $fclk_all} continue
  set clocks [lmap clock [get_property [clock_pin_of $register] clocks] {get_full_name $clock}]
  if {"SCLK" in $clocks} {
    lappend port_spi $register
  } elseif {"CLK" in $clocks} {
    lappend port_clk $register
  }
}
set branches 0
foreach register $port_clk {
  set need [expr {$clock_mean - [get_property [clock_pin_of $register] arrival_max_rise]}]
  if {$need <= $port_balance_tolerance} continue
  set term [$register findITerm CLK]
  set net [$term getNet]
  set buffer [clock_cell $port_branch_buffer port_branch_$branches [$register getLocation]]
  [$buffer findITerm A] connect $net
  set branch [clock_net port_branch_$branches]
  [$buffer findITerm X] connect $branch
  $term disconnect
  $term connect $branch
  dict set port_branch [$register getName] $buffer
  incr branches
}
adopt_into_regions
detailed_placement
estimate_parasitics -placement
set cells 0
foreach register $port_clk {
  if {![dict exists $port_branch [$register getName]]} continue
  set need [expr {$clock_mean - [get_property [clock_pin_of $register] arrival_max_rise]}]
  if {$need > $clock_balance_tolerance} {
    incr cells [insert_delay [[dict get $port_branch [$register getName]] findITerm A] $need]
  }
}
adopt_into_regions
detailed_placement
estimate_parasitics -placement

# The SPI registers' chain takes two passes, since a chain of delay cells
# gives less than its cells' nominal delay once placed
if {[llength $port_spi] > 0} {
  set mux [$block findInst u_core.u_spi_clk_mux.u_mux]
  foreach pass {1 2} {
    set need [expr {$clock_mean - [mean_arrival [lmap register $port_spi {clock_pin_of $register}]]}]
    if {$need > $clock_balance_tolerance} {
      incr cells [insert_delay [$mux findITerm A1] $need]
    }
    adopt_into_regions
    detailed_placement
    estimate_parasitics -placement
  }
}
puts [format "PORT %d port registers of CLK, %d with a branch of their own, %d SPI port registers, %d delay cells, mean %.3f ns" \
  [llength $port_clk] $branches [llength $port_spi] $cells $clock_mean]
foreach register [concat $port_clk $port_spi $fclk_all] {
  set arrival [get_property [clock_pin_of $register] arrival_max_rise]
  if {abs($arrival - $clock_mean) > 0.3} {
    puts [format "PORT %s at %.3f ns, %.3f from the mean" [$register getName] $arrival [expr {$arrival - $clock_mean}]]
  }
}

set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrivals by group at the slow corner (late) and the fast corner (early)
clock_group_summary
write_db [stage_output 4_1_tree.odb]

# Timing repair at both corners. The event outputs are left to the window
# stage, because with both corners loaded the forwarded clocks' latency is
# taken from the wrong corner. The false path lasts for this session only.
set_false_path -to [get_ports {P*_CODE* P*_FINE*}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

adopt_into_regions
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_design_area
write_db [stage_output 4_1_cts.odb]
