# Bad input for scripts/clock_skew.tcl: a copy of the final database in which
# the register behind P2_FINE[3] takes its clock through six delay cells
source [file join [file dirname [info script]] .. .. flow views.tcl]
read_db $::env(SKEW_ODB)
set block [ord::get_db_block]

set net [[[pad_of_port {P2_FINE[3]}] findITerm c2p] getNet]
set register ""
while {$register eq ""} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate|sdfrbpq|dfrbpq)} [[$driver getMaster] getName]]} {
    error "cannot trace P2_FINE\[3\] to its register"
  }
  if {[$driver findITerm CLK] ne "NULL"} {
    set register $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}

# Six delay cells, over 1 ns at the slow corner with the nets unrouted
set cells [insert_delay [$register findITerm CLK] 2.4]
puts "[$register getName] clocked through $cells delay cells"
write_db $::env(DAMAGED_ODB)
