# ECO: registers on port paths brought within a narrow window below the latest
# of them, at the slow corner and in capture mode, where the SPI registers run
# on CLK through the clock mux
source [file dirname [info script]]/../views.tcl
source [file dirname [info script]]/eco_settings.tcl
read_checkpoint $::env(INPUT_ODB) slow

set ::clock_tree_built 1
source [file dirname $::env(SDC_FILE)]/capture.sdc
set_propagated_clock [all_clocks]
read_eco_parasitics slow
report_wns
set block [ord::get_db_block]

proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] ne $::icg_cell}]
}

# Registers that a port pad reaches through buffers, delay cells and muxes,
# in either direction. The event outputs pass a dozen window delay cells.
proc port_registers {net direction depth} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {$direction eq "in" && [$term isOutputSignal]} continue
    if {$direction eq "out" && ![$term isOutputSignal]} continue
    if {[is_register $inst]} {
      lappend found $inst
      continue
    }
    if {$depth == 0 || ![regexp {^sg13g2_(buf|dlygate|mux2|inv)} [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [[$other getMTerm] getName] eq "S"} continue
      if {($direction eq "in" && [$other isOutputSignal]) || ($direction eq "out" && [$other isInputSignal])} {
        lappend found {*}[port_registers [$other getNet] $direction [expr {$depth - 1}]]
      }
    }
  }
  return $found
}
set registers {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND} || [$port getName] in {CLK SCAN_EN TEST_MODE}} continue
  set pad [pad_of_port [$port getName]]
  if {[$pad findITerm p2c] ne "NULL" && [[$pad findITerm p2c] getNet] ne "NULL"} {
    lappend registers {*}[port_registers [[$pad findITerm p2c] getNet] in 16]
  }
  if {[$pad findITerm c2p] ne "NULL" && [[$pad findITerm c2p] getNet] ne "NULL"} {
    lappend registers {*}[port_registers [[$pad findITerm c2p] getNet] out 16]
  }
}
set registers [lsort -unique $registers]

# The latest port register of CLK sets the window. Earlier ones get delay
# cells at their clock pins, since a clock pin cannot be made earlier here.
proc is_spi {inst} {
  return [regexp {u_spi_slave|bus_|req_} [$inst getName]]
}
set clk_registers {}
set spi_registers {}
foreach inst $registers {
  if {[is_spi $inst]} {
    lappend spi_registers $inst
  } else {
    lappend clk_registers $inst
  }
}
set arrivals [lsort -real [lmap inst $clk_registers {clock_arrival $inst}]]
set target [expr {[lindex $arrivals end] - $clock_balance_window}]
puts [format "CLOCK %d port registers of CLK from %.3f to %.3f ns, %d SPI port registers, target %.3f ns" \
  [llength $clk_registers] [lindex $arrivals 0] [lindex $arrivals end] [llength $spi_registers] $target]

eco_edit_begin

# The SPI registers reach CLK through the clock mux in the test modes alone, so
# their branch takes its delay at the mux's CLK input
if {[llength $spi_registers] > 0} {
  set mux [$block findInst u_core.u_spi_clk_mux.u_mux]
  set spi_mean [mean [lmap inst $spi_registers {clock_arrival $inst}]]
  set cells [insert_delay [$mux findITerm A1] [expr {$target + $clock_balance_window / 2 - $spi_mean}]]
  puts [format "CLOCK SPI port registers at %.3f ns on average, %d delay cells at the clock mux" $spi_mean $cells]
}

set added 0
foreach inst $clk_registers {
  set need [expr {$target - [clock_arrival $inst]}]
  if {$need > $clock_balance_tolerance} {
    incr added [insert_delay [$inst findITerm CLK] $need]
  }
}
eco_edit_end
set spread [lmap inst $registers {clock_arrival $inst}]
puts [format "CLOCK %d delay cells at port registers, which now arrive from %.3f to %.3f ns" \
  $added [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
write_db $::env(OUTPUT_ODB)
