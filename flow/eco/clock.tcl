# ECO: port registers that the routed parasitics show far ahead of the mean
# arrival of the CLK registers, at the slow corner and in capture mode, where
# the SPI registers run on CLK through the clock mux. The clock tree stage
# balances them on placement parasitics; this catches what routing moved.
source [file dirname [info script]]/../views.tcl
source [file dirname [info script]]/eco_settings.tcl
read_checkpoint $::env(INPUT_ODB) slow

set ::clock_tree_built 1
source [file dirname $::env(SDC_FILE)]/capture.sdc
set_propagated_clock [all_clocks]
read_eco_parasitics slow
report_wns
set block [ord::get_db_block]

# The cell that a register's clock net comes from, past buffers and delay
# cells, and past the event output registers' copies of their pin gate to
# their edge's branch buffer
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver ne "" && [string match fclk_*_out_gate_* [$driver getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]] \
          || [string match port_branch_* [$driver getName]] || [string match fclk_*_branch_buffer [$driver getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

set clock_mean [mean_arrival [clk_register_pins]]
set spi_registers {}
set early {}
set late 0
foreach register [port_registers] {
  set offset [expr {[get_property [clock_pin_of $register] arrival_max_rise] - $clock_mean}]
  set driver [clock_driver $register]
  if {$driver ne "" && [$driver getName] eq "u_core.u_spi_clk_mux.u_mux"} {
    lappend spi_registers $register
  } elseif {$offset < -$port_skew_allowance} {
    lappend early [list $register $driver [expr {-$offset}]]
    puts [format "CLOCK %s %.3f ns before the mean, behind %s" [$register getName] [expr {-$offset}] \
      [expr {$driver eq "" ? "the pad" : [$driver getName]}]]
  }
  if {$offset > $port_skew_allowance} {
    puts [format "CLOCK %s %.3f ns after the mean" [$register getName] $offset]
    incr late
  }
}
puts [format "CLOCK mean %.3f ns, %d port registers more than %.2f ns early, %d late, %d SPI port registers" \
  $clock_mean [llength $early] $port_skew_allowance $late [llength $spi_registers]]

# Early registers take their delay at their own branch buffer where the tree
# stage gave them one, else at the clock pin. A branch buffer is delayed once.
eco_edit_begin
set added 0
set delayed {}
foreach entry $early {
  lassign $entry register driver need
  if {$driver ne "" && [regexp {^(port_branch_|fclk_)} [$driver getName]]} {
    if {[$driver getName] in $delayed} continue
    lappend delayed [$driver getName]
    incr added [insert_delay [$driver findITerm A] $need]
  } else {
    incr added [insert_delay [$register findITerm CLK] $need]
  }
}
if {[llength $spi_registers] > 0} {
  set spi_mean [mean_arrival [lmap register $spi_registers {clock_pin_of $register}]]
  if {$clock_mean - $spi_mean > $port_skew_allowance} {
    incr added [insert_delay [[$block findInst u_core.u_spi_clk_mux.u_mux] findITerm A1] [expr {$clock_mean - $spi_mean}]]
  }
}
eco_edit_end
puts [format "CLOCK %d delay cells at port registers" $added]
write_db $::env(OUTPUT_ODB)
