# Share of CLK-domain flops behind at least one clock gate
#   GATING_NETLIST=netlist.v or design.odb openroad -no_init -exit scripts/gated_flops.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]
set target_pct 92.0

set design $::env(GATING_NETLIST)
if {![file exists $design]} {
  puts "GATING FAIL no netlist or database $design"
  exit 1
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}
foreach lib $corner_libs(slow) {
  read_liberty $lib
}
if {[file extension $design] ne ".odb"} {
  read_verilog $design
  link_design $design_top
}

# Walk a clock net back to its input port. Buffers, inverters, delay cells and
# pads pass the clock on, and a clock gate counts itself and passes on its CLK
# pin. A mux selected by TEST_MODE is followed on its A0 leg, which the
# functional modes select, and when that leg is SCLK the source is the SPI
# clock mux. The result is {source gates}, with an empty source and the reason
# where the walk ends anywhere else.
proc clock_source {net} {
  global source_of
  if {$net eq "NULL"} {
    return [list "" 0 "unconnected clock pin"]
  }
  set name [$net getName]
  if {[info exists source_of($name)]} {
    return $source_of($name)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source_of($name) [list [$bterm getName] 0]
      return $source_of($name)
    }
  }

  # A net met again on its own walk is a loop
  set source_of($name) [list "" 0 "a loop through net $name"]
  set result [list "" 0 "no driver on net $name"]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getIoType] eq "INOUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {[string match sg13g2_*lgcp* $master]} {
      lassign [clock_source [[$inst findITerm CLK] getNet]] port gates reason
      set result [list $port [expr {$gates + 1}] $reason]
    } elseif {[string match sg13g2_mux2* $master]} {
      set select [lindex [clock_source [[$inst findITerm S] getNet]] 0]
      lassign [clock_source [[$inst findITerm A0] getNet]] port gates reason
      if {$select ne "TEST_MODE"} {
        set result [list "" 0 "[$inst getName] ($master) selects a clock by something other than TEST_MODE"]
      } elseif {$port eq "SCLK"} {
        set result [list "SPI clock mux" $gates]
      } else {
        set result [list $port $gates $reason]
      }
    } elseif {[llength $inputs] == 1} {
      set result [clock_source [[lindex $inputs 0] getNet]]
    } else {
      set result [list "" 0 "clock through [$inst getName] ($master)"]
    }
  }
  set source_of($name) $result
  return $result
}

# Flops by their clock source. Spare flops have their clock pin on a tie cell
# and are left out.
set clk_flops 0
set gated_flops 0
set sclk_flops 0
set unknown_flops 0
array set ungated {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [clock_source [$iterm getNet]] port gates reason
  if {$port eq "CLK"} {
    incr clk_flops
    if {$gates > 0} {
      incr gated_flops
    } else {
      if {![regsub {[./][^./]*$} [$inst getName] "" group]} {
        set group "the top level"
      }
      incr ungated($group)
    }
  } elseif {$port eq "SPI clock mux"} {
    incr sclk_flops
  } else {
    if {$reason eq ""} {
      set reason "clocked from port $port"
    }
    if {$unknown_flops < 10} {
      puts "GATING FAIL [$inst getName] has no clock from CLK or the SPI clock mux: $reason"
    }
    incr unknown_flops
  }
}

# Report
if {$clk_flops == 0} {
  puts "GATING FAIL no flop is clocked from CLK"
  exit 1
}
set ungated_flops [expr {$clk_flops - $gated_flops}]
puts "GATING $clk_flops flops on CLK, $gated_flops behind a clock gate, $ungated_flops ungated"
puts "GATING $sclk_flops flops on the SCLK leg of the SPI clock mux, not counted"
set groups {}
foreach group [array names ungated] {
  lappend groups [list $group $ungated($group)]
}
foreach entry [lrange [lsort -integer -decreasing -index 1 $groups] 0 9] {
  puts [format "GATING ungated %5d in %s" [lindex $entry 1] [lindex $entry 0]]
}
set share [expr {100.0 * $gated_flops / $clk_flops}]
puts [format "FIGURE gated_flop_pct %.2f" $share]

set failed 0
if {$unknown_flops > 0} {
  puts "GATING FAIL $unknown_flops flops with an unknown clock"
  set failed 1
}
if {$share < $target_pct} {
  puts [format "GATING FAIL %.2f%% of CLK flops gated, below %.0f%%" $share $target_pct]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "GATING PASS %.2f%% of CLK flops gated (at least %.0f%%)" $share $target_pct]
