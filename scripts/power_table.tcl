# Power table of the hand-off, and the static drop per rail at full load
#   POWER_ODB, POWER_SPEF (typical), POWER_ACTIVITY (the bench's traces), POWER_TABLE (the
#   reStructuredText file to write), POWER_TABLE_WORK (a folder), POWER_SETTINGS (optional)

source [file join [file dirname [info script]] .. flow settings.tcl]
set sdc_dir [file join [file dirname [info script]] .. flow sdc]

# Workloads: key, bench run, mode and name in the table
set table_workloads {
  full    workload func "Full load"
  armed   idle     func "All pins armed"
  one_pin one_pin  func "One pin running"
  bist    bist     bist "Memory BIST"
}
set ratio_limits_pct {armed 15.0 one_pin 40.0}
set supply_volts 1.2
set rails {VDD VSS}
set ir_scale 1.25
set ir_limit_pct 2.0
set min_annotated_pct 95.0
set vcd_scope power_trace/bench/dut
if {[info exists ::env(POWER_SETTINGS)] && $::env(POWER_SETTINGS) ne ""} {
  source $::env(POWER_SETTINGS)
}

proc fail {message} {
  puts "POWER_TABLE FAIL $message"
  exit 1
}

foreach name {POWER_ODB POWER_SPEF POWER_ACTIVITY POWER_TABLE POWER_TABLE_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {POWER_ODB POWER_SPEF} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}
set work $::env(POWER_TABLE_WORK)
file mkdir $work

source [file join [file dirname [info script]] power_trace.tcl]

# Time that a trace spans, in us. The bench writes it in ps.
proc trace_span_us {vcd} {
  set in [open $vcd]
  set first ""
  while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "#"} {
      set first [string range $line 1 end]
      break
    }
  }
  seek $in [expr {max(0, [file size $vcd] - 1000000)}]
  set last [lindex [regexp -all -inline -line {^#(\d+)$} [read $in]] end]
  close $in
  if {![string is wide -strict $first] || ![string is wide -strict $last]} {
    fail "no timestamps in $vcd"
  }
  return [expr {($last - $first) / 1.0e6}]
}

# Clocks and case values come off before another mode's file is read.
# Exceptions and port delays carry over, and power depends on neither.
set current_mode ""
proc use_mode {mode} {
  global current_mode sdc_dir
  if {$mode eq $current_mode} {
    return
  }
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
  source [file join $sdc_dir $mode.sdc]
  set_propagated_clock [all_clocks]
  set current_mode $mode
}

# Power by group in mW: design_power gives internal, switching, leakage and
# total power for total, sequential, combinational, clock, macro and pad
proc group_power_mw {} {
  set groups [sta::design_power [sta::cmd_scene]]
  if {[llength $groups] != 24} {
    fail "design_power gave [llength $groups] values, not 6 groups of 4"
  }
  set power {}
  foreach name {total sequential combinational clock macro pad} first {3 7 11 15 19 23} {
    dict set power $name [expr {1000.0 * [lindex $groups $first]}]
  }
  set group_sum 0.0
  foreach name {sequential combinational clock macro pad} {
    set group_sum [expr {$group_sum + [dict get $power $name]}]
  }
  if {abs($group_sum - [dict get $power total]) > 0.001 * [dict get $power total]} {
    fail "the power groups add up to $group_sum mW, not the total of [dict get $power total] mW"
  }
  return $power
}

proc read_activity {key run} {
  global work min_annotated_pct vcd_scope pin_traces
  set vcd [file join $::env(POWER_ACTIVITY) $run.vcd]
  if {![file exists $vcd]} {
    fail "no activity $vcd for the $key workload"
  }
  set copy [file join $work $run.pins.vcd]
  if {![info exists pin_traces($run)]} {
    pin_trace $vcd $copy
    set pin_traces($run) $copy
  }
  read_vcd -scope $vcd_scope $copy
  set annotated [annotated_pct]
  puts [format "POWER_TABLE %s: %.1f%% of standard-cell pins annotated from %s" $key $annotated $vcd]
  if {$annotated < $min_annotated_pct} {
    fail [format "only %.1f%% of standard-cell pins annotated for %s, at least %.0f%% needed" \
      $annotated $key $min_annotated_pct]
  }
  return $vcd
}

# Typical corner
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $kit_ref/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib
read_db $::env(POWER_ODB)
use_mode func
read_spef $::env(POWER_SPEF)

# Power of each workload
set keys {}
foreach {key run mode label} $table_workloads {
  use_mode $mode
  set vcd [read_activity $key $run]
  report_power
  set power [group_power_mw]
  dict set power logic [expr {[dict get $power sequential] + [dict get $power combinational]}]
  dict set power cells [expr {[dict get $power total] - [dict get $power macro] - [dict get $power pad]}]
  dict set power window [trace_span_us $vcd]
  set table($key) $power
  set workload_run($key) $run
  set workload_mode($key) $mode
  lappend keys $key
  foreach name {total logic clock macro pad cells} {
    puts [format "FIGURE power_table_%s_%s_mw %.3f" $key $name [dict get $power $name]]
  }
}

# Standard-cell power against full load
set failed 0
if {![info exists table(full)]} {
  fail "no full-load workload among $keys"
}
set full_cells [dict get $table(full) cells]
foreach key $keys {
  set ratio [expr {100.0 * [dict get $table($key) cells] / $full_cells}]
  dict set table($key) ratio $ratio
  puts [format "FIGURE power_table_%s_ratio_pct %.2f" $key $ratio]
  if {[dict exists $ratio_limits_pct $key]} {
    set limit [dict get $ratio_limits_pct $key]
    if {$ratio > $limit} {
      puts [format "POWER_TABLE FAIL %s standard-cell power is %.2f%% of full load, above %.0f%%" $key $ratio $limit]
      set failed 1
    }
  }
}

# Layer resistances from the technology LEF. Every flow stage sets the
# platform's wire estimates for timing (set_layer_rc), which the database keeps
# as sheet and cut resistances: Metal1 at 1.37 ohm a square where the LEF has
# 0.135, and vias at 2 ohm where it has 20. The drop is computed with the LEF's.
set tech [ord::get_db_tech]
set lef [open $tech_lef]
set layer ""
set restored 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line]} {
    set layer ""
  } elseif {$layer ne "" && $layer ne "NULL" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line - ohms]} {
    $layer setResistance $ohms
    incr restored
    set layer ""
  }
}
close $lef
if {$restored == 0} {
  fail "no layer resistance read from $tech_lef"
}
puts "POWER_TABLE $restored layer resistances from $tech_lef"

# Static drop at full load. Each rail is fed at its block pins, which must sit
# on the bond pads of its own supply pads, and the grid takes in the pad
# cells' supply rails. The pads' own current is left out, because most of it
# flows in IOVDD and IOVSS while OpenSTA gives one figure per pad, so every
# pad pin's activity is set to zero for this step.
set block [ord::get_db_block]
foreach rail $rails {
  set feeds {}
  foreach bterm [[$block findNet $rail] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set feed ""
      foreach inst [$block getInsts] {
        set bond [$inst getBBox]
        if {[string match IO_BOND_u_pad_[string tolower $rail]_* [$inst getName]]
            && $x > [$bond xMin] && $x < [$bond xMax] && $y > [$bond yMin] && $y < [$bond yMax]} {
          set feed [$inst getName]
        }
      }
      if {$feed eq ""} {
        fail "$rail has a block pin at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um, on none of its supply pads"
      }
      lappend feeds $feed
    }
  }
  if {[llength $feeds] == 0} {
    fail "$rail has no block pins to feed it"
  }
  puts "POWER_TABLE $rail fed at [llength $feeds] bond pads: [lsort $feeds]"
}

use_mode $workload_mode(full)
read_activity full $workload_run(full)
set pad_pins {}
foreach inst [get_cells *] {
  if {[string match sg13g2_IOPad* [get_property $inst ref_name]]} {
    lappend pad_pins {*}[get_pins -of_objects $inst]
  }
}
set_power_activity -pins $pad_pins -activity 0 -duty 0
set grid_power [group_power_mw]
set grid_mw [expr {[dict get $grid_power total] - [dict get $grid_power pad]}]
puts [format "POWER_TABLE full load with the pads at rest: total %.3f mW, pads %.3f mW" \
  [dict get $grid_power total] [dict get $grid_power pad]]

foreach rail $rails {
  set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply_volts : 0.0}]
  tee -variable report -quiet [list analyze_power_grid -net $rail -voltage_file [file join $work $rail.voltage.csv]]
  puts $report
  if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $report - drop_volts]
      || ![regexp -line {^Total power\s*:\s*(\S+) W} $report - psm_watts]} {
    fail "no worst drop or total power in the IR report of $rail"
  }
  set psm_mw [expr {1000.0 * $psm_watts}]
  if {abs($psm_mw - $grid_mw) > 0.01 * $grid_mw} {
    fail [format "the $rail grid carried %.3f mW, not the %.3f mW of the cells and SRAMs" $psm_mw $grid_mw]
  }
  set drop_mv [expr {1000.0 * $drop_volts}]
  set drop_pct [expr {100.0 * $drop_volts / $supply_volts}]
  set scaled_pct [expr {$ir_scale * $drop_pct}]
  set ir($rail) [list $drop_mv $drop_pct $scaled_pct]
  puts [format "FIGURE power_table_ir_%s_mv %.3g" [string tolower $rail] $drop_mv]
  puts [format "FIGURE power_table_ir_%s_pct %.2f" [string tolower $rail] $drop_pct]
  puts [format "FIGURE power_table_ir_%s_scaled_pct %.2f" [string tolower $rail] $scaled_pct]
  if {$scaled_pct > $ir_limit_pct} {
    puts [format "POWER_TABLE FAIL %s static drop at %.2f times full load is %.2f%% of %.2f V, above %.1f%%" \
      $rail $ir_scale $scaled_pct $supply_volts $ir_limit_pct]
    set failed 1
  }
}

# Table
proc row {out cells} {
  puts $out "   * - [lindex $cells 0]"
  foreach cell [lrange $cells 1 end] {
    puts $out "     - $cell"
  }
}
set out [open $::env(POWER_TABLE) w]
puts $out ".. Generated by make power-table (scripts/power_table.tcl) from $::env(POWER_ODB). Do not edit."
puts $out ""
puts $out "Power at the typical corner from $::env(POWER_ODB) with the parasitics of $::env(POWER_SPEF),\
  and each workload's activity from its bench run on the netlist of that database, over the window that\
  the run reports (the whole run for ``bist``). Clock is OpenSTA's clock group: every standard cell whose\
  outputs are all clock nets, which takes in the tree buffers, clock gates, clock muxes and delay cells on\
  clock nets. The internal power of the registers' clock pins stays with logic. Standard cells are logic\
  and clock, which is the total less SRAMs and pads."
puts $out ""
puts $out ".. list-table:: Power by workload (mW)"
puts $out "   :header-rows: 1"
puts $out ""
row $out {Workload "Bench run" "Window (us)" Total Logic Clock SRAMs Pads "Standard cells" "Of full load" Limit}
foreach {key run mode label} $table_workloads {
  set power $table($key)
  set cells [list $label "``$run``" [format %.1f [dict get $power window]]]
  foreach name {total logic clock macro pad cells} {
    lappend cells [format %.3f [dict get $power $name]]
  }
  lappend cells [format %.2f%% [dict get $power ratio]]
  if {[dict exists $ratio_limits_pct $key]} {
    set limit [dict get $ratio_limits_pct $key]
    lappend cells [format "%.0f%%, %s" $limit [expr {[dict get $power ratio] > $limit ? "missed" : "met"}]]
  } else {
    lappend cells none
  }
  row $out $cells
}
puts $out ""
puts $out [format "Static drop per rail with the full-load activity, as a share of %.2f V. Each rail is fed\
  only at the bond pads of its own supply pads, the grid takes in the pad cells' supply rails, and the\
  sheet and cut resistances are the technology LEF's. The load is the cells and SRAMs, because\
  the pads' own current is left out. Static drop is linear in the load current, so the drop at %.2f times\
  full load is the measured drop times %.2f." $supply_volts $ir_scale $ir_scale]
puts $out ""
puts $out ".. list-table:: Static drop at full load"
puts $out "   :header-rows: 1"
puts $out ""
row $out [list Rail "Load (mW)" "Drop (mV)" "Drop" [format "At %.2f times full load" $ir_scale] Limit]
foreach rail $rails {
  lassign $ir($rail) drop_mv drop_pct scaled_pct
  row $out [list $rail [format %.3f $grid_mw] [format %.3g $drop_mv] [format %.2f%% $drop_pct] \
    [format %.2f%% $scaled_pct] [format "%.1f%%, %s" $ir_limit_pct [expr {$scaled_pct > $ir_limit_pct ? "missed" : "met"}]]]
}
close $out
puts "POWER_TABLE wrote $::env(POWER_TABLE)"

if {$failed} {
  exit 1
}
puts "POWER_TABLE PASS"
