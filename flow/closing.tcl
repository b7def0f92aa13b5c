# Closing stage: the last slew, capacitance, setup and hold misses, judged on
# parasitics extracted from the routed database of the ECO at every corner.
# The ECO sessions read the SPEF of the routed stage, in which a net that an
# ECO session split keeps the wire of the whole old net, so they read its
# driver as slower than it is, and the ECO's electrical repair judged nets on
# placement parasitics. A net over the slew or capacitance limit at slow gets
# a buffer at its driver, cells on paths short of setup at slow are sized up,
# and each data pin that misses hold at any corner gets delay cells in front
# of it, one a round, where its setup slack allows. Only the new and resized
# cells are placed, and only their nets are routed again.
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/diodes.tcl
set final $::env(FLOW_DIR)/final/barograph_chip
set reports $::env(FLOW_DIR)/reports
set corners {slow typ fast}
read_checkpoint $::env(INPUT_ODB) $corners
set block [ord::get_db_block]

set sdc_mode func
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_DIR)/eco/6_6_eco_$corner.spef
}
set_false_path -to [get_ports {P*_CODE* P*_FINE*}]

# Hold slack a data pin must reach, and the setup slack a pin must have to
# take another delay cell (one sg13g2_dlygate4sd1_1 is about 0.4 ns at slow)
set target $hold_margin
set setup_keep 1.0
set hold_cell sg13g2_dlygate4sd1_1
set rounds 6
set setup_target 0.05
# The buffer that takes over a net over the slew or capacitance limit
set electrical_buffer sg13g2_buf_8

# Register data pins with hold slack under the target at any corner, each
# with its worst slack and its pin
proc hold_misses {} {
  set misses {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $::target] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} continue
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 0]} {
        dict set misses $name [list $slack $pin]
      }
    }
  }
  return $misses
}

proc worst_slack {corner min_max} {
  set worst ""
  foreach path [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $min_max paths at $corner"
  }
  return $worst
}
proc report_slack {label} {
  foreach corner $::corners {
    puts [format "CLOSING %s %s: setup %.3f ns, hold %.3f ns" $label $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
}

report_slack before
dict for {name entry} [hold_misses] {
  puts [format "CLOSING miss %s %.3f ns" $name [lindex $entry 0]]
}

# Driver pins of nets within a margin of the slew or capacitance limit at
# slow, from the pins that the checks list. Sign-off's own extraction read an
# SRAM address pin 1.6% over its slew limit where this one read it under
# (trial T27), so the margin is 10%. The pads' pad pins stand under the
# limits that sign-off gives them and are left out.
set electrical_margin 0.1
proc electrical_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 1000 -digits 4 -corner slow
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((VIOLATED|MET)\)} $line -> name limit value]} continue
    if {[string match u_pad_*/pad $name]} continue
    if {$value <= $limit * (1.0 - $::electrical_margin)} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "closing: violating pin $name not found"
    }
    if {[get_property $pin direction] ne "output"} {
      set driver ""
      foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set driver $other
      }
      if {$driver eq ""} {
        error "closing: no driver for $name"
      }
      set pin $driver
    }
    dict set drivers [get_full_name $pin] $pin
  }
  return $drivers
}

# Edits inside an incremental global route, with the fill cells out
set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock Metal2-[lindex $signal_layers end]
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

set added {}
set touched {}

# Electrical: a buffer beside each driver takes over the driver's net
# A buffer beside each driver takes over the driver's net. Returns the new
# buffers and the nets they touch.
proc buffer_drivers {drivers} {
  set block [ord::get_db_block]
  set buffers {}
  set nets {}
  set index 0
  dict for {name pin} $drivers {
    set term [sta::sta_to_db_pin $pin]
    set inst [$term getInst]
    set net [$term getNet]
    while {[$block findInst closing_buffer_$index] ne "NULL" || [$block findNet closing_buffer_${index}_in] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::electrical_buffer] closing_buffer_$index]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $buffer
    }
    set new_net [odb::dbNet_create $block closing_buffer_${index}_in]
    $term disconnect
    $term connect $new_net
    [$buffer findITerm A] connect $new_net
    [$buffer findITerm X] connect $net
    puts "CLOSING $name: $::electrical_buffer closing_buffer_$index"
    lappend buffers $buffer
    lappend nets $net $new_net
  }
  return [list $buffers $nets]
}

set drivers [electrical_drivers]
puts "CLOSING [dict size $drivers] drivers within [expr {round(100 * $electrical_margin)}]% of the slew or capacitance limit at slow"
lassign [buffer_drivers $drivers] buffers nets
lappend added {*}$buffers
lappend touched {*}$nets
load_unannotated_nets
puts "CLOSING [dict size [electrical_drivers]] drivers still within the margin on estimated wires"

# Setup. Paths under setup_target at slow get their cells sized up on this
# extraction, which sign-off shares, since the ECO judged them on the routed
# stage's SPEF before it routed again (run R3: +0.13 ns there, -0.063 here).
# Resized cells are legalized with the new ones.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {[worst_slack slow max] < $setup_target} {
  repair_timing -setup -setup_margin $setup_target -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -repair_tns 100
}
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    error "closing: setup repair added [$inst getName]"
  }
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend added $inst
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
        lappend touched [$term getNet]
      }
    }
    incr resized
  }
}
load_unannotated_nets
puts [format "CLOSING setup: %d cells sized up, slow %.3f ns" $resized [worst_slack slow max]]

# Hold
set misses [hold_misses]
puts "CLOSING [dict size $misses] data pins under $target ns"
set master [[ord::get_db] findMaster $hold_cell]
set skipped {}
for {set round 1} {$round <= $rounds && [dict size $misses] > 0} {incr round} {
  set inserted 0
  dict for {name entry} $misses {
    if {$name in $skipped} continue
    set pin [lindex $entry 1]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_keep} {
      puts [format "CLOSING %s keeps %.3f ns of setup, no delay cell" $name $setup]
      lappend skipped $name
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    set inst [$term getInst]
    set net [$term getNet]
    set index [llength $added]
    while {[$block findInst hold_delay_$index] ne "NULL" || [$block findNet hold_delay_${index}_net] ne "NULL"} {
      incr index
    }
    # At the pin itself, not at the cell's origin: a macro's data pins lie up to
    # 450 um from its corner, and a delay cell there drove that wire at 1.06 ns
    # of slew at slow (run S5)
    set cell [odb::dbInst_create $block $master hold_delay_$index]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $cell
    }
    set new_net [odb::dbNet_create $block hold_delay_${index}_net]
    $term disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $new_net
    $term connect $new_net
    lappend added $cell
    lappend touched $net $new_net
    incr inserted
  }
  load_unannotated_nets
  set misses [hold_misses]
  puts "CLOSING round $round: $inserted delay cells, [dict size $misses] data pins still under $target ns"
  if {$inserted == 0} break
}

puts "CLOSING [dict size [electrical_drivers]] drivers within the margin of the slew or capacitance limit after the delay cells"

# A diode for every pin at a hard block that has none within the distance
# (flow/diodes.tcl). An ECO session that puts a cell in front of such a pin,
# or behind a hard block's output, leaves the pin's diode on the net on the
# other side of the new cell, beside the pin. Such a diode, on a net with no
# pin at a hard block, moves over to the net of the nearest pin without one
# within the distance, where it stands; a pin left without one gets a new
# diode, legalized with the other new cells.
proc closing_diodes {} {
  set block [ord::get_db_block]
  set limit [expr {$::hard_diode_distance * [$block getDbUnitsPerMicron]}]
  set missing [hard_diode_missing $block]
  set protected {}
  foreach target [hard_diode_targets $block] {
    dict set protected [[[lindex $target 0] getNet] getName] 1
  }
  set spares {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::antenna_diode || ![string match hard_diode_* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || ![dict exists $protected [$net getName]]} {
      lappend spares $inst
    }
  }
  set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]
  set moved {}
  set nets {}
  set left {}
  foreach target $missing {
    lassign $target term x y
    set best ""
    set best_distance 0
    foreach spare $spares {
      lassign [hard_diode_centre [$spare findITerm A]] dx dy
      set distance [expr {hypot($dx - $x, $dy - $y)}]
      if {$distance <= $limit && ($best eq "" || $distance < $best_distance)} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend left $target
      continue
    }
    set pin [$best findITerm A]
    if {[$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
      $pin disconnect
    }
    $pin connect [$term getNet]
    lappend nets [$term getNet]
    lappend moved $best
    set spares [lsearch -all -inline -not -exact $spares $best]
  }
  set added [add_hard_diodes $block $left]
  foreach diode $added {
    lappend nets [[$diode findITerm A] getNet]
  }
  puts "DIODES closing: $::hard_diode_targets_count pins at hard blocks, [llength $missing] without a diode, [llength $moved] diodes moved to the net of a pin beside them, [llength $added] diodes added"
  return [list $added $nets]
}
lassign [closing_diodes] diodes nets
lappend added {*}$diodes
lappend touched {*}$nets

# Only the new cells move: every other cell is locked while they are legalized
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Detailed routing of the touched nets, then antennas
proc route_touched {touched label} {
  foreach net [sort_by_name $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -droute_end_iter $::droute_end_iter -verbose 1 -output_drc $::reports/6_closing_drc$label.rpt
  foreach round {1 2 3} {
    if {![check_antennas]} break
    repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_ratio_margin
    detailed_route -droute_end_iter $::droute_end_iter -verbose 1 -output_drc $::reports/6_closing_drc${label}_$round.rpt
  }
}
route_touched $touched ""

# Electrical on the routes of this stage. Its routing can route a net that
# no edit touched again on other layers (run S10: an SRAM address net went
# from 154 um of Metal5 to 236 um of Metal3, and its slew at slow from 0.468
# to 0.626 ns, over its limit of 0.595), so the routed database is extracted
# at slow in a session of its own, and each driver within the margin of its
# slew or capacitance limit gets a buffer as above, with only its nets
# routed again.
set routed_script [file dirname [info script]]
proc routed_slow_extraction_here {name} {
  set odb $::env(FLOW_DIR)/eco/$name.odb
  set spef $::env(FLOW_DIR)/eco/${name}_slow.spef
  write_db $odb
  exec env VIEW=spef CORNER=slow INPUT_ODB=$odb SPEF=$spef openroad -no_init -exit \
    $::routed_script/handoff.tcl > $::env(FLOW_DIR)/logs/6_7_${name}_spef.log 2>@1
  read_spef -corner slow $spef
  file delete $odb
}
routed_slow_extraction_here 6_7_routed
set routed_drivers [electrical_drivers]
puts "CLOSING routed: [dict size $routed_drivers] drivers within [expr {round(100 * $electrical_margin)}]% of the slew or capacitance limit at slow"
if {[dict size $routed_drivers] > 0} {
  global_route -start_incremental
  lassign [buffer_drivers $routed_drivers] buffers nets
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $buffers && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  route_touched $nets _routed
  lappend added {*}$buffers
  foreach buffer $buffers {
    dict set drivers [$buffer getName] $buffer
  }
  routed_slow_extraction_here 6_7_rerouted
  puts "CLOSING routed: [dict size [electrical_drivers]] drivers within the margin after their buffers"
}
filler_placement $fill_cells
check_placement -verbose
hard_diodes_report closing
puts "CLOSING antennas: [check_antennas -report_file $reports/6_closing_antennas.txt] violations"
puts "CLOSING [llength $added] cells in all, [dict size $drivers] of them buffers, [llength $skipped] data pins left for lack of setup slack"

# Slack with the old extraction and the new short nets estimated
load_unannotated_nets
report_slack after

global_connect
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $fill_cells $final.v
