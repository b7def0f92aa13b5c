# Kit views, corners and checkpoints, shared by the OpenROAD stages
source [file dirname [info script]]/settings.tcl

proc read_corners {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc stage_setup {} {
  source $::kit_platform/setRC.tcl
  set_dont_use $::dont_use_cells
  set_thread_count $::threads
}

proc read_netlist {netlist} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_corners
  read_verilog $netlist
  link_design $::design_top
  stage_setup
}

proc read_checkpoint {odb {corners {slow fast}}} {
  read_corners $corners
  read_db $odb
  stage_setup
}

proc pad_of_port {name} {
  set port [[ord::get_db_block] findBTerm $name]
  foreach term [[$port getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$term getInst] getMaster] getName]]} {
      return [$term getInst]
    }
  }
  error "port $name has no pad"
}

# Event output window against the forwarded clocks. It is judged with one
# corner loaded, since with several the forwarded clocks' latency comes from
# the wrong corner.
proc event_ports {} {
  set ports {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[regexp {^P\d_(CODE|FINE)} [$port getName]]} {
      lappend ports [$port getName]
    }
  }
  return [lsort -dictionary $ports]
}

proc window_slack {port side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -to [get_ports $port] -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc report_window {corner label} {
  set worst_hold 1e9
  set worst_setup 1e9
  set report [open $::env(FLOW_DIR)/reports/window_${corner}_$label.txt w]
  foreach port [event_ports] {
    set hold [window_slack $port min]
    set setup [window_slack $port max]
    puts $report [format "%-12s hold %7.3f setup %7.3f" $port $hold $setup]
    set worst_hold [expr {min($worst_hold, $hold)}]
    set worst_setup [expr {min($worst_setup, $setup)}]
  }
  close $report
  puts [format "WINDOW %s %s hold_slack_ns %.3f setup_slack_ns %.3f" $corner $label $worst_hold $worst_setup]
  return [list $worst_hold $worst_setup]
}

# One pass of delay cells in front of each data pad whose hold slack lies
# under window_hold_target; returns the number of cells added
proc window_delay_pass {} {
  set block [ord::get_db_block]
  set added 0
  foreach port [event_ports] {
    set need [expr {$::window_hold_target - [window_slack $port min]}]
    if {$need <= 0.02} continue
    set term [[pad_of_port $port] findITerm c2p]
    set net [$term getNet]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [[$other getInst] getLocation] x y
      }
    }
    $term disconnect
    foreach {master step} $::window_delay_cells {
      while {$need >= $step * 0.6} {
        set index 0
        while {[$block findInst window_delay_$index] ne "NULL"} {
          incr index
        }
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] window_delay_$index]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block window_delay_${index}_net]
        [$cell findITerm X] connect $net
        set need [expr {$need - $step}]
        incr added
      }
    }
    $term connect $net
  }
  return $added
}

# A chain of delay cells, from clock_delay_cells, of about the given delay
# (ns) in front of one clock pin; returns the number of cells
proc insert_delay {term delay} {
  set block [ord::get_db_block]
  set chain {}
  foreach {master step} $::clock_delay_cells {
    while {$delay >= $step * 0.75} {
      lappend chain $master
      set delay [expr {$delay - $step}]
    }
  }
  if {[llength $chain] == 0} {
    return 0
  }
  if {![info exists ::delay_cells]} {
    set ::delay_cells 0
  }
  set inst [$term getInst]
  lassign [$inst getLocation] x y
  set net [$term getNet]
  $term disconnect
  foreach master $chain {
    while {[$block findInst clock_delay_$::delay_cells] ne "NULL"} {
      incr ::delay_cells
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_delay_$::delay_cells]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $cell
    }
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block clock_delay_${::delay_cells}_net]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
  }
  $term connect $net
  return [llength $chain]
}

# Signal ports on the bond pads' Metal5. The bond pad carries its pad on every
# layer from Metal2 up, and signals stop at Metal5.
proc ports_on_signal_layers {} {
  set block [ord::get_db_block]
  set top [[ord::get_db_tech] findLayer [lindex $::signal_layers end]]
  set moved 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
      set rects {}
      set high 0
      foreach box [$pin getBoxes] {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
          set high 1
        }
      }
      if {!$high} continue
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      foreach rect $rects {
        odb::dbBox_create $pin $top {*}$rect
      }
      $pin setPlacementStatus FIRM
      incr moved
    }
  }
  puts "moved $moved port pins to [$top getName]"
}

# Parasitics for an ECO session: each loaded corner's SPEF of the routed
# database where the flow has extracted one, else the global routes. Nets that
# earlier ECO sessions added have no SPEF entry and get an estimated wire load.
proc read_eco_parasitics {corners} {
  set read 0
  foreach corner $corners {
    set spef $::env(FLOW_DIR)/eco/5_route_$corner.spef
    if {[file exists $spef]} {
      read_spef -corner $corner $spef
      incr read
    }
  }
  if {$read == 0} {
    estimate_parasitics -global_routing
  } else {
    load_unannotated_nets
  }
  return $read
}

# Nets that an ECO session added, and clock nets that the SPEF names after an
# instance, have no entry in the routed SPEF and would count as unloaded: each
# such net gets a wire load from its pins' bounding box, stretched for its
# pin count. Returns the number of nets loaded.
proc load_unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set in_list 0
  set loaded 0
  set total 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
      set in_list 1
      continue
    }
    if {[regexp {^Found [0-9]+ partially} $line]} {
      break
    }
    if {!$in_list || ![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set db_net [[[ord::get_db_block] findBTerm $name] getNet]
    } else {
      error "load_unannotated_nets: driver $name not found"
    }
    set length [net_length_estimate $db_net]
    if {$length <= 0} {
      continue
    }
    set cap [expr {$length * $::eco_wire_cap_per_um}]
    set_load [expr {$cap * 1e-3}] $net
    set total [expr {$total + $cap}]
    incr loaded
  }
  puts [format "ECO parasitics: %d unannotated nets loaded, %.0f fF in all" $loaded $total]
  return $loaded
}

# Length (um) of a net estimated from its pins: half-perimeter of their
# bounding box, stretched by 5% a pin beyond three
proc net_length_estimate {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pins [llength $xs]
  if {$pins < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  set stretch [expr {1.0 + 0.05 * max(0, $pins - 3)}]
  return [expr {$hpwl * $stretch}]
}

# Start and end of an ECO edit on the routed database: fill cells out and an
# incremental global route open, then legalization and the route closed. The
# last ECO session routes in detail.
proc eco_edit_begin {} {
  set_routing_layers -signal Metal2-[lindex $::signal_layers end] -clock Metal2-[lindex $::signal_layers end]
  foreach {layer adjustment} $::global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  remove_fillers
  global_route -start_incremental
}
proc eco_edit_end {} {
  adopt_into_regions
  detailed_placement
  global_route -end_incremental
}

# Clock arrivals of the CLK registers and of the registers on port paths,
# which sign-off holds near their mean
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc clk_register_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {"CLK" in $clocks && "SCLK" ni $clocks} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_pin_of {inst} {
  return [get_pins "[$inst getName]/CLK"]
}

proc port_registers {} {
  set pins {}
  foreach port [all_inputs] {
    if {[get_name $port] in {CLK SCLK RST_N SCAN_EN TEST_MODE}} continue
    lappend pins {*}[get_fanout -from $port -endpoints_only -flat]
  }
  # RST_N reaches the CLK reset synchronizer through its reset pin, and sign-off
  # holds that register near the mean as well. The SPI registers that RST_N
  # resets also see CLK through the test clock mux, so only registers on CLK
  # alone count here, and the SPI pads bring in their own port registers.
  foreach pin [get_fanout -from [get_ports RST_N] -endpoints_only -flat] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    set clocks [lmap clock [get_property [clock_pin_of $inst] clocks] {get_full_name $clock}]
    if {$clocks eq "CLK"} {
      lappend pins $pin
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {![get_property $pin is_port]} {
        lappend pins $pin
      }
    }
  }
  set registers {}
  foreach pin $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![$inst isBlock] && [$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] ne $::icg_cell} {
      lappend registers $inst
    }
  }
  return [sort_by_name $registers]
}

# Database objects in the order of their names, each once. An object's handle
# is a string of its memory address, so a list sorted on handles would follow
# where the process's memory lands, and so would every name, row and
# legalization that takes the list's order.
proc sort_by_name {objects} {
  set keyed [lmap object $objects {list [$object getName] $object}]
  return [lmap entry [lsort -dictionary -unique -index 0 $keyed] {lindex $entry 1}]
}

# Clock arrivals by group: the trunk's end at the pin gates, each pin region,
# the shared logic, each edge's event output registers, the port registers'
# own branches and the SRAMs, late and early
proc clock_group_of {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set name [$inst getName]
  if {[$inst isBlock]} {
    return "sram[regexp -inline {\d} $name]"
  }
  set driver ""
  foreach term [[[$inst findITerm [[[sta::sta_to_db_pin $pin] getMTerm] getName]] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [[$term getInst] getName]
    }
  }
  if {[regexp {^fclk_(.)_leaf} $driver -> edge]} {
    return "out_$edge"
  }
  if {[string match port_branch_* $driver]} {
    return "port"
  }
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "shared" : [$group getName]}]
}
proc clock_group_summary {} {
  set late {}
  set early {}
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} continue
    set group [clock_group_of $pin]
    dict lappend late $group [get_property $pin arrival_max_rise]
    dict lappend early $group [get_property $pin arrival_min_rise]
  }
  foreach gate [get_cells -quiet *u_pin_gate.u_gate] {
    set pin [get_pins -of_objects $gate -filter "direction == input && name == CLK"]
    dict lappend late trunk [get_property $pin arrival_max_rise]
    dict lappend early trunk [get_property $pin arrival_min_rise]
  }
  foreach group [lsort [dict keys $late]] {
    set values [dict get $late $group]
    set fast [dict get $early $group]
    puts [format "CLOCK %-7s %5d sinks  late mean %.3f min %.3f max %.3f  early mean %.3f min %.3f max %.3f" \
      $group [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
  }
  foreach gate [get_cells -quiet *fclk_*_gate.u_gate] {
    set pin [get_pins -of_objects $gate -filter "direction == input && name == CLK"]
    puts [format "CLOCK %-7s clock pin late %.3f early %.3f" [regexp -inline {fclk_.} [get_full_name $gate]] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

proc stage_output {name} {
  return $::env(FLOW_DIR)/$name
}

# Buffers and sized cells that repair adds join no pin region. Each one that
# lies inside a region joins its group, or legalization pushes it out.
proc adopt_into_regions {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$inst isPad] || [$inst isBlock]} continue
        lassign [$inst getLocation] x y
        if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
        }
      }
    }
  }
  puts "adopted $adopted cells into pin regions"
}
