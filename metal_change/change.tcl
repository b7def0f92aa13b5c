# Metal-only change of the base layout: ERROR_ENABLE bit 17 (BIST fail) on
# spare cells and existing nets, with no cell added, removed, moved or resized
source [file dirname [info script]]/views.tcl
read_checkpoint $::env(BASE_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports $::env(FLOW_DIR)/final

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "change: no instance $name in the base"
  }
  return $inst
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "change: [$inst getName]/$pin is not connected"
  }
  return $net
}
proc loads {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Base registers and nets
set enable_register [find_inst {u_core.u_chip_regs.error_enable\[16\]$_DFF_PN1_}]
set data_register [find_inst {u_core.acc_wdata\[17\]$_DFF_PN0_}]
set valid_register [find_inst {u_core.u_chip_regs.access_valid$_DFF_PN0_}]
set read_register [find_inst {u_core.bus_rdata\[17\]$_DFF_PN0_}]
set error_register [find_inst {u_core.chip_error$_DFF_PN0_}]
set fail_nets {}
foreach pin {0 1 2 3} {
  foreach memory {0 1} {
    set collar [find_inst "u_core.g_pin\\\[$pin\\\].u_pin/g_sram\\\[$memory\\\].u_collar.fail\$_DFFE_PN0P_"]
    lappend fail_nets [pin_net $collar Q]
  }
}

# The address decode of ERROR_ENABLE, low when the address is 0x0004. Its one
# load is the buffer into the nor gate that opens the register's clock gate.
set decode [find_inst _0802_]
set decode_net [pin_net $decode Y]
set gate_path [lindex [$decode_net getITerms] 0]
if {[[$decode getMaster] getName] ne "sg13g2_nand3_1"} {
  error "change: _0802_ is not the address decode"
}
set clock_gate [find_inst _1356_]
set gate_enable [pin_net $clock_gate GATE]
set enable_driver ""
foreach term [$gate_enable getITerms] {
  if {[$term isOutputSignal]} {
    set enable_driver [$term getInst]
  }
}
set decode_reaches 0
foreach term [$enable_driver getITerms] {
  if {![$term isInputSignal]} continue
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] findITerm A] getNet] eq $decode_net} {
      set decode_reaches 1
    }
  }
}
if {!$decode_reaches} {
  error "change: _0802_ does not reach the ERROR_ENABLE clock gate"
}

# The chain link after bit 16: the load on its output that leads, through
# buffers and delay cells alone, to the next flop's scan input
proc leads_to_scan_input {term} {
  while 1 {
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SCD"} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return 0
    }
    set next [[$inst findITerm X] getNet]
    set sinks [lmap other [$next getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
    if {[llength $sinks] != 1} {
      return 0
    }
    set term [lindex $sinks 0]
  }
}
set chain_link ""
foreach term [[pin_net $enable_register Q] getITerms] {
  if {[$term isInputSignal] && [leads_to_scan_input $term]} {
    set chain_link $term
  }
}
if {$chain_link eq ""} {
  error "change: no scan link after [$enable_register getName]"
}

# Old logic cones that the change extends: the read word's bit 17 and the
# ERROR register's input at the last gate before its repeaters
set read_net [pin_net $read_register D]
set error_net [pin_net $error_register D]
set error_load [$error_register findITerm D]
while 1 {
  set driver ""
  foreach term [$error_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {![regexp {^sg13g2_buf} [[$driver getMaster] getName]] || [loads $error_net] != 1} break
  set error_load [$driver findITerm A]
  set error_net [$error_load getNet]
}
set error_driver $driver

# Spare group centres
lassign [$enable_register getLocation] anchor_x anchor_y
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group function]} {
    dict lappend groups $group $inst
  }
}
set centres {}
dict for {group members} $groups {
  set x 0
  set y 0
  foreach inst $members {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  dict set centres $group [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}
proc middle {args} {
  set x 0
  set y 0
  foreach inst $args {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]]
}

# A spare comes off its ties: the free cell of the function in the group
# nearest to where its nets are
set used {}
set touched {}
proc take_spare {function place} {
  global block centres used touched
  lassign $place x y
  set ranked {}
  dict for {group centre} $centres {
    lappend ranked [list $group [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]]
  }
  foreach entry [lsort -integer -index 1 [lsort -index 0 $ranked]] {
    set inst [$block findInst spare_[lindex $entry 0]_$function]
    if {$inst eq "NULL" || $inst in $used} continue
    $inst setDoNotTouch 0
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set tie [$term getNet]
      $tie setDoNotTouch 0
      lappend touched $tie
      $term disconnect
    }
    lappend used $inst
    return $inst
  }
  error "change: no free spare $function"
}
proc wire {inst pin net} {
  lappend ::touched $net
  [$inst findITerm $pin] connect $net
}
proc output_net {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  wire $inst $pin $net
  return $net
}
proc move {term net} {
  lappend ::touched [$term getNet] $net
  $term disconnect
  $term connect $net
}

set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock Metal2-[lindex $signal_layers end]
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Bit 17 of ERROR_ENABLE: a spare flop on a leaf of the register's gated
# clock, written with the other bits, reset with them and linked into their
# scan chain after bit 16
set bit [take_spare flop [middle $enable_register]]
lassign [$bit getLocation] bit_x bit_y
set leaf ""
set leaf_distance ""
foreach name [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match {u_core.u_chip_regs.error_enable*} [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set net [pin_net [$block findInst $name] CLK]
  if {[loads $net] >= 8} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lassign [[$term getInst] getLocation] x y
      set distance [expr {abs($x - $bit_x) + abs($y - $bit_y)}]
      if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
      }
    }
  }
}
if {$leaf eq ""} {
  error "change: every leaf of the ERROR_ENABLE clock is full"
}
foreach {pin net} [list CLK $leaf RESET_B [pin_net $enable_register RESET_B] SCE [pin_net $enable_register SCE]] {
  if {[loads $net] >= 8} {
    error "change: [$net getName] has no room for another load"
  }
  wire $bit $pin $net
}
wire $bit D [pin_net $data_register Q]
wire $bit SCD [pin_net $enable_register Q]
set bit_net [output_net $bit Q error_enable_17]
move $chain_link $bit_net

# Read-back: bus_rdata[17] also takes bit 17 in a read of ERROR_ENABLE. The
# old bit is 0 whenever the read term is 1 (STATUS and ERROR_ENABLE are
# different addresses), so an XOR serves as the OR.
set gate [take_spare nand2 [middle $read_register]]
wire $gate A [pin_net $valid_register Q]
wire $gate B $bit_net
set valid_bit_n [output_net $gate Y error_enable_17_read_n]
set gate [take_spare nor2 [middle $read_register]]
wire $gate A $valid_bit_n
wire $gate B $decode_net
set read_bit [output_net $gate Y error_enable_17_read]
set gate [take_spare xor2 [middle $read_register]]
wire $gate B $read_bit
move [$read_register findITerm D] [output_net $gate X error_enable_17_rdata]
wire $gate A $read_net

# ERROR: any BIST fail bit, where bit 17 is set. The fail bits of the south
# pins are combined in the next group south of the register, those of the
# north pins in the next group north, so that every new net stays short. A mux
# with its select on A1 serves as an OR.
set pitch [expr {round($spare_pitch * $dbu)}]
set none {}
foreach {first second third fourth} $fail_nets side {south north} offset [list -$pitch $pitch] {
  set place [list $anchor_x [expr {$anchor_y + $offset}]]
  set gate [take_spare nor2 $place]
  wire $gate A $first
  wire $gate B $second
  set pair_none [output_net $gate Y bist_fail_${side}_none_0]
  set gate [take_spare mux2 $place]
  wire $gate S $third
  wire $gate A1 $third
  wire $gate A0 $fourth
  set pair_any [output_net $gate X bist_fail_${side}_any_1]
  set gate [take_spare inv_0 $place]
  wire $gate A $pair_any
  set pair_none_1 [output_net $gate Y bist_fail_${side}_none_1]
  set gate [take_spare nand2 $place]
  wire $gate A $pair_none
  wire $gate B $pair_none_1
  set side_any [output_net $gate Y bist_fail_${side}_any]
  set gate [take_spare inv_1 $place]
  wire $gate A $side_any
  lappend none [output_net $gate Y bist_fail_${side}_none]
}
set gate [take_spare inv_0 [middle $enable_register]]
wire $gate A $bit_net
set bit_n [output_net $gate Y error_enable_17_n]
set gate [take_spare a21oi [middle $enable_register]]
wire $gate A1 [lindex $none 0]
wire $gate A2 [lindex $none 1]
wire $gate B1 $bit_n
set fail_error [output_net $gate Y bist_fail_error]
set gate [take_spare mux2 [middle $error_driver]]
wire $gate S $fail_error
wire $gate A1 $fail_error
move $error_load [output_net $gate X chip_error_next]
wire $gate A0 $error_net

# The chain that takes bit 17, followed from the new flop to its scan-out
# mux, grows by one in the base's chain report
proc chain_step {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set name [$inst getName]
      if {[regexp {^u_core\.u_test_mux\.g_out\\\[(\d)\\\]\.u_mux$} $name -> chain]} {
        return [list tail $chain]
      }
      if {[[$term getMTerm] getName] eq "SCD" || ([string match scan_lockup_* $name] && [[$term getMTerm] getName] eq "D")} {
        return [list next $inst]
      }
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  error "change: the scan chain stops at [$net getName]"
}
set step [list next $bit]
set walked 0
while {[lindex $step 0] eq "next"} {
  set step [chain_step [pin_net [lindex $step 1] Q]]
  incr walked
}
set bit_chain [lindex $step 1]
set chain_report [open $::env(BASE_CHAINS)]
set chain_lines [split [string trimright [read $chain_report] "\n"] "\n"]
close $chain_report
set chain_report [open $reports/scan_chains.txt w]
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (.* length )(\d+)( .*)$} $line -> chain head length tail] && $chain == $bit_chain} {
    set line "chain $chain $head[expr {$length + 1}]$tail"
    puts "CHANGE scan chain $chain: $length flops in the base, [expr {$length + 1}] now, $walked links from bit 17 to its tail"
  }
  puts $chain_report $line
}
close $chain_report

# The plan alone, without routing, where CHANGE_PLAN is set
proc report_spares {} {
  foreach inst $::used {
    lassign [$inst getLocation] x y
    puts [format "CHANGE spare %-16s %-18s at %7.1f %7.1f um" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
}
if {[info exists ::env(CHANGE_PLAN)]} {
  report_spares
  foreach net [sort_by_name $touched] {
    puts [format "CHANGE net %-40s %6.0f um" [$net getName] [net_length_estimate $net]]
  }
  exit
}

# Routes of the touched nets only, the spare ties among them, with jumpers
# where a new global route breaks an antenna rule, since a diode would be a
# new cell
global_route -end_incremental
repair_antennas $antenna_diode -jumper_only -iterations 1 -ratio_margin 50
set touched [sort_by_name $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -droute_end_iter $droute_end_iter -verbose 1 -output_drc $reports/7_change_drc.rpt

# Antennas that detailed routing leaves, on a new route or on a neighbour that
# it routed again, get a new global route with jumpers. Connecting a load
# again marks the net for the incremental global route. The global router's
# estimate of a net's ratio falls short of the routed one (0 jumpers at a 10%
# margin, then 205 against 200 on a Metal4 run), so the margin is wide and
# widens each round.
proc antenna_violators {file} {
  check_antennas -report_file $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set nets {}
  foreach block [lrange [split [string map [list "\nNet: " "\x01"] "\n$text"] "\x01"] 1 end] {
    if {[string match "*VIOLATED*" $block]} {
      lappend nets [[ord::get_db_block] findNet [lindex [split $block "\n"] 0]]
    }
  }
  return $nets
}
foreach round {1 2 3} margin {70 85 95} {
  set violators [antenna_violators $reports/7_change_antennas_$round.txt]
  if {[llength $violators] == 0} break
  puts "CHANGE round $round: antenna violations on [join [lmap net $violators {$net getName}] {, }]"
  global_route -start_incremental
  foreach net $violators {
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $net
        break
      }
    }
  }
  global_route -end_incremental
  repair_antennas $antenna_diode -jumper_only -iterations 1 -ratio_margin $margin
  foreach net $violators {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -droute_end_iter $droute_end_iter -verbose 1 -output_drc $reports/7_change_drc_$round.rpt
}
set antennas [check_antennas -report_file $reports/7_change_antennas.txt]
puts "CHANGE antennas: $antennas violations"

# Report
report_spares
puts [format "CHANGE %d spare cells, %d nets routed again, bit 17 clocked from %s (%d loads)" \
  [llength $used] [llength $touched] [$leaf getName] [loads $leaf]]
puts "CHANGE scan link: [$bit getName] after [$enable_register getName], ahead of [[$chain_link getInst] getName]"
set list [open $reports/7_change_nets.txt w]
foreach net $touched {
  puts $list [$net getName]
}
close $list

global_connect
write_db $::env(FLOW_DIR)/final/barograph_chip.odb
write_def $::env(FLOW_DIR)/final/barograph_chip.def
write_verilog -remove_cells $fill_cells $::env(FLOW_DIR)/final/barograph_chip.v
