# ECO: the registers on port paths of CLK brought to the median arrival of the
# event output registers at the slow corner, with delay cells at their clock pins
source [file dirname [info script]]/../views.tcl
read_checkpoint $::env(INPUT_ODB) slow

set sdc_mode func
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_eco_parasitics slow
report_wns

# Registers that drive a port through the test mux's functional input and
# buffers, or take a port through buffers and at most a few gates
proc driving_register {net} {
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    if {[string match sg13g2_mux2* $master]} {
      set net [[$driver findITerm A0] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}
proc loaded_registers {net depth} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[$inst findITerm CLK] ne "NULL" && [[$term getMTerm] getName] ne "SCD"} {
      lappend found $inst
    } elseif {$depth > 0 && ![$inst isBlock] && ![[$inst getMaster] isPad]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loaded_registers [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

set outputs {}
foreach port [event_ports] {
  set register [driving_register [[[pad_of_port $port] findITerm c2p] getNet]]
  if {$register ne "NULL"} {
    lappend outputs $register
  }
}
set others {}
set error_register [driving_register [[[pad_of_port ERROR] findITerm c2p] getNet]]
if {$error_register ne "NULL"} {
  lappend others $error_register
}
foreach port {START RST_N} {
  lappend others {*}[loaded_registers [[[pad_of_port $port] findITerm p2c] getNet] 3]
}

# Only registers of CLK itself: the SPI registers that RST_N reaches run on SCLK
set clk_others {}
foreach inst [lsort -unique $others] {
  if {![regexp {u_spi_slave|bus_|req_} [$inst getName]]} {
    lappend clk_others $inst
  }
}
set arrivals [lsort -real [lmap inst $outputs {clock_arrival $inst}]]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "CLOCK event output registers: %d, %.3f to %.3f ns, median %.3f ns" \
  [llength $outputs] [lindex $arrivals 0] [lindex $arrivals end] $target]

eco_edit_begin
set added 0
foreach inst [concat $outputs $clk_others] {
  set arrival [clock_arrival $inst]
  set need [expr {$target - $arrival}]
  set cells 0
  if {$need > $clock_balance_tolerance} {
    set cells [insert_delay [$inst findITerm CLK] $need]
  }
  if {$cells > 0 || [lsearch $outputs $inst] < 0} {
    puts [format "CLOCK %s at %.3f ns, %d delay cells" [$inst getName] $arrival $cells]
  }
  incr added $cells
}
eco_edit_end
puts "CLOCK $added delay cells at port registers"
write_db $::env(OUTPUT_ODB)
