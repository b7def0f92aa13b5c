# Clock arrivals of the routed tree at one corner, in every mode
#   SKEW_ODB=design.odb SKEW_SPEF=design_slow.spef SKEW_CORNER=slow
#   openroad -no_init -exit scripts/clock_skew.tcl

source [file join [file dirname [info script]] .. flow views.tcl]
set sdc_dir [file join [file dirname [info script]] .. flow sdc]
set modes {func bist shift capture}
set forwarded_limit_ns 0.5
set forwarded_bound_modes {func bist capture}
set edges {FCLK_S {0 1} FCLK_N {2 3}}
set threads 4

proc fail {message} {
  puts "CLOCK_SKEW FAIL $message"
  exit 1
}

# Inputs
foreach name {SKEW_ODB SKEW_SPEF SKEW_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(SKEW_CORNER)
if {![info exists corner_libs($corner)]} {
  fail "no corner $corner"
}
foreach file [list $::env(SKEW_ODB) $::env(SKEW_SPEF)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
read_checkpoint $::env(SKEW_ODB) [list $corner]
read_spef $::env(SKEW_SPEF)
set block [ord::get_db_block]

# Walk a data net back to the cell that launches it, through buffers,
# inverters, delay cells and the functional leg of a mux
proc launch_cell {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
      return $driver
    }
  }
  return ""
}
proc is_register {inst} {
  return [expr {$inst ne "" && [$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] ne $::icg_cell}]
}
proc clock_pin {inst} {
  return [get_pins "[$inst getName]/CLK"]
}
proc pad_cell {port} {
  if {[catch {pad_of_port $port} pad]} {
    fail $pad
  }
  return $pad
}

# Each edge's forwarded-clock source and the registers behind its event outputs
foreach {edge pins} $edges {
  set source [launch_cell [[[pad_cell $edge] findITerm c2p] getNet]]
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
    fail "no clock gate or register launches $edge"
  }
  set forwarded_source($edge) $source
  set output_registers($edge) {}
  foreach port [event_ports] {
    if {[regexp {^P(\d)_} $port -> pin] && $pin in $pins} {
      set register [launch_cell [[[pad_cell $port] findITerm c2p] getNet]]
      if {![is_register $register]} {
        fail "no register launches $port"
      }
      lappend output_registers($edge) $port $register
    }
  }
  if {[llength $output_registers($edge)] != 2 * 9 * [llength $pins]} {
    fail "[expr {[llength $output_registers($edge)] / 2}] event outputs on $edge, expected [expr {9 * [llength $pins]}]"
  }
}

# The registers that drive each SRAM's inputs. Tie cells hold the delay and
# mask pins, and every other input must come from a register.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  if {![regexp {g_pin\\?\[(\d)\\?\].*g_sram\\?\[(\d)\\?\]} [$inst getName] -> pin memory]} {
    fail "cannot name the SRAM [$inst getName]"
  }
  set label pin${pin}_sram$memory
  set drivers {}
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    if {![$term isInputSignal] || [$term getNet] eq "NULL" || $name in {A_CLK A_BIST_CLK}} continue
    set driver [launch_cell [$term getNet]]
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
    if {![is_register $driver]} {
      fail "$label input $name does not come from a register"
    }
    lappend drivers $driver
  }
  if {[llength $drivers] == 0} {
    fail "no register drives $label"
  }
  lappend srams $label $inst [sort_by_name $drivers]
}
if {[llength $srams] != 3 * 8} {
  fail "[expr {[llength $srams] / 3}] SRAMs, expected 8"
}

# Late arrival of CLK at a clock pin. An unclocked pin still shows the
# arrival of its input port, so the clock is checked first.
proc arrival {pin what} {
  if {"CLK" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
    fail "$::mode $::corner: CLK does not reach $what"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "$::mode $::corner: no clock arrival at $what"
  }
  return $value
}
proc figure {name value} {
  puts [format "FIGURE %s_%s_%s_ns %.3f" $name $::mode $::corner $value]
}

set failures {}
foreach mode $modes {
  # Clocks and case values come off before the next mode's file is read.
  # Exceptions and port delays carry over, but no clock arrival depends on them.
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      delete_generated_clock $clock
    } else {
      delete_clock $clock
    }
  }
  foreach port [all_inputs] {
    catch {unset_case_analysis $port}
  }
  foreach pin [get_pins -quiet {*a_bist_en*/Q}] {
    catch {unset_case_analysis $pin}
  }
  set ::clock_tree_built 1
  source [file join $sdc_dir $mode.sdc]
  set_propagated_clock [all_clocks]
  # An arrival read before the design is timed crashes OpenROAD, so the
  # worst slack is asked for first
  sta::worst_slack_cmd max

  # Tree skew over the CLK registers
  set earliest ""
  set latest ""
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst isBlock]} continue
    if {"CLK" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} continue
    set value [arrival $pin [get_full_name $pin]]
    if {$earliest eq "" || $value < [lindex $earliest 0]} {
      set earliest [list $value [$inst getName]]
    }
    if {$latest eq "" || $value > [lindex $latest 0]} {
      set latest [list $value [$inst getName]]
    }
    incr count
  }
  if {$count == 0} {
    fail "$mode $corner: no register is clocked by CLK"
  }
  puts [format "CLOCK_SKEW %s %s: %d CLK registers from %.3f ns (%s) to %.3f ns (%s)" $mode $corner $count \
    {*}$earliest {*}$latest]
  figure clock_tree_skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

  # Output registers against their forwarded-clock source
  foreach {edge pins} $edges {
    set source $forwarded_source($edge)
    set source_arrival [arrival [clock_pin $source] [$source getName]]
    set offsets {}
    set beyond 0
    set worst ""
    foreach {port register} $output_registers($edge) {
      set offset [expr {[arrival [clock_pin $register] [$register getName]] - $source_arrival}]
      lappend offsets $offset
      puts [format "  %s %s %-12s %s %+.3f ns" $mode $corner $port [$register getName] $offset]
      if {abs($offset) > $forwarded_limit_ns} {
        incr beyond
      }
      if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} {
        set worst [list $port $offset]
      }
    }
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    puts [format "CLOCK_SKEW %s %s: %s source %s at %.3f ns, %d output registers from %+.3f to %+.3f ns" \
      $mode $corner $edge [$source getName] $source_arrival [llength $offsets] $low $high]
    if {$mode in $forwarded_bound_modes && $beyond > 0} {
      lassign $worst port offset
      lappend failures [format "%s %s %s: %d of %d output registers more than %.1f ns from the source, worst %s clocked %.3f ns %s it" \
        $mode $corner $edge $beyond [llength $offsets] $forwarded_limit_ns $port [expr {abs($offset)}] \
        [expr {$offset > 0 ? "after" : "before"}]]
    }
    figure [string tolower $edge]_offset [expr {max(abs($low), abs($high))}]
  }

  # SRAM clock lead over the registers that drive its inputs
  foreach {label inst drivers} $srams {
    set clock [arrival [get_pins "[$inst getName]/A_CLK"] "[$inst getName]/A_CLK"]
    set sum 0.0
    foreach driver $drivers {
      set sum [expr {$sum + [arrival [clock_pin $driver] [$driver getName]]}]
    }
    figure ${label}_clock_lead [expr {$sum / [llength $drivers] - $clock}]
  }
}

foreach failure $failures {
  puts "CLOCK_SKEW FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "CLOCK_SKEW PASS $corner: every event output register within $forwarded_limit_ns ns of its forwarded-clock source in $forwarded_bound_modes"
