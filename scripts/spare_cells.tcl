# Spare cell groups of a database: reach, contents, ties, open outputs, clock and scan
#   openroad -no_init -exit scripts/spare_cells.tcl
#   with SPARE_ODB and SPARE_CHAINS for other inputs than the final database and
#   its chain report, SPARE_TABLE to write the group table, and SPARE_IMAGE for a
#   picture (openroad -gui)

source [file join [file dirname [info script]] .. flow settings.tcl]
set area_limit_pct 1.5

set failures 0
proc fail {message} {
  puts "SPARE_CELLS FAIL $message"
  incr ::failures
}
proc finish {} {
  if {$::failures > 0} {
    puts "SPARE_CELLS FAIL ($::failures)"
    exit 1
  }
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs
set odb_file [setting SPARE_ODB build/flow/final/barograph_chip.odb]
set chains_file [setting SPARE_CHAINS build/flow/reports/scan_chains.txt]
foreach file [list $odb_file $chains_file] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
finish
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set chain_names {}
set chain_lines 0
set handle [open $chains_file]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^chain \d+ in \S+ out \S+ length \d+ .* first (\S+) last (\S+)$} $line -> first last]} {
    fail "unparsed line in $chains_file: $line"
    continue
  }
  lappend chain_names $first $last
  incr chain_lines
}
close $handle
if {$chain_lines == 0} {
  fail "$chains_file lists no chain"
}

# Spare cells by group
set required {}
foreach {function master} $spare_cells {
  dict set required $function $master
}
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set groups {}
set spare_area 0
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d+)_(\w+)$} $name -> group function]} {
    fail "$name is named like a spare cell but fits no group"
    continue
  }
  dict set groups $group $function $inst
  set master [$inst getMaster]
  incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
  incr spare_count
}
if {[dict size $groups] == 0} {
  fail "no spare cells in $odb_file"
  finish
}

# A spare is in use once a change has wired it: every input then comes from
# a functional net and its output drives one. A spare with some inputs on a
# tie and others on functional nets is half wired and fails.
proc input_on_tie {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $::tie_masters} {
      return 1
    }
  }
  return 0
}
set used {}
dict for {group cells} $groups {
  dict for {function inst} $cells {
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set tied [llength [lmap term $inputs {expr {[input_on_tie $term] ? $term : [continue]}}]]
    if {[llength $inputs] > 0 && $tied == 0} {
      lappend used $inst
    } elseif {$tied > 0 && $tied < [llength $inputs]} {
      fail "[$inst getName] has [expr {[llength $inputs] - $tied}] of [llength $inputs] inputs off its ties"
    }
  }
}

# Used spares: every input on one functional driver, the output loaded
foreach inst $used {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pin "[$inst getName]/[[$term getMTerm] getName]"
    set net [$term getNet]
    if {$net eq "NULL"} {
      fail "$pin of a used spare is not connected"
      continue
    }
    set count [llength [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]]
    incr count [llength [$net getBTerms]]
    if {[$term isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      fail "$pin of a used spare drives nothing"
    } elseif {[$term isInputSignal] && $count != 1} {
      fail "$pin of a used spare has $count drivers on [$net getName]"
    }
  }
}

# Contents, placement, ties and outputs of the spares not in use
set clock_nets 0
dict for {group cells} $groups {
  dict for {function master} $required {
    if {![dict exists $cells $function]} {
      fail "group $group has no $function ($master)"
    } elseif {[[[dict get $cells $function] getMaster] getName] ne $master} {
      fail "group $group has [[[dict get $cells $function] getMaster] getName] as $function, not $master"
    }
  }
  dict for {function inst} $cells {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is [$inst getPlacementStatus], not fixed in place"
    }
    if {$inst in $used} continue
    if {![$inst isDoNotTouch]} {
      fail "$name is not marked dont-touch"
    }
    if {$name in $chain_names} {
      fail "$name is in the scan chain report"
    }
    set is_tie [expr {[[$inst getMaster] getName] in $tie_masters}]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      set pin "$name/[[$term getMTerm] getName]"
      if {[$term getSigType] in {POWER GROUND}} {
        set supply [expr {[$term getSigType] eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $supply} {
          fail "$pin is not on $supply"
        }
        continue
      }
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        fail "$pin is on the clock net [$net getName]"
        incr clock_nets
      }
      if {[$term isOutputSignal]} {
        if {$is_tie} {
          if {$net eq "NULL"} continue
          foreach load [$net getITerms] {
            if {$load ne $term && ![string match spare_${group}_* [[$load getInst] getName]]} {
              fail "$pin also drives [[$load getInst] getName], outside its group"
            }
          }
          if {[llength [$net getITerms]] - 1 > $spare_tie_fanout} {
            fail "$pin drives [expr {[llength [$net getITerms]] - 1}] pins, above $spare_tie_fanout"
          }
        } elseif {$net ne "NULL"} {
          fail "$pin is connected to [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        fail "$pin is not connected"
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
      foreach port [$net getBTerms] {
        lappend drivers "port [$port getName]"
      }
      if {[llength $drivers] != 1 || [string match "port *" [lindex $drivers 0]]
          || [[[lindex $drivers 0] getMaster] getName] ni $tie_masters} {
        set described [lmap driver $drivers {expr {[string match "port *" $driver] ? $driver : [$driver getName]}}]
        fail "$pin is driven by [$net getName] from [expr {$described eq "" ? "nothing" : [join $described {, }]}], not a tie cell"
      }
    }
  }
}

# Group centres and regions
set centres {}
set rows {}
dict for {group cells} $groups {
  set x0 ""
  dict for {function inst} $cells {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  lappend centres [list $group $x $y]
  set first [lindex [dict values $cells] 0]
  set region [expr {[$first getGroup] eq "NULL" ? "shared" : [[$first getGroup] getName]}]
  set in_use [lmap function [lsort [dict keys $cells]] {expr {[dict get $cells $function] in $used ? $function : [continue]}}]
  lappend rows [list $group $region [format %.1f [um $x]] [format %.1f [um $y]] [dict size $cells] \
    [expr {[llength $in_use] ? [join $in_use ", "] : "-"}]]
}

# Reach: every other standard cell's centre against the nearest group centre
set standard_area 0
set worst 0.0
set worst_cell ""
set far 0
set limit [expr {$spare_distance * $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} continue
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  incr standard_area [expr {[$master getWidth] * [$master getHeight]}]
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if {$nearest > $limit} {
    incr far
  }
}
if {$far > 0} {
  fail [format "%d standard cells lie farther than %.0f um from every spare group, worst %s at %.1f um" \
    $far $spare_distance $worst_cell [um $worst]]
}
set share [expr {100.0 * $spare_area / $standard_area}]
if {$share >= $area_limit_pct} {
  fail [format "spare cells take %.2f%% of the standard-cell area, %.1f%% or more" $share $area_limit_pct]
}

puts "FIGURE spare_groups [dict size $groups]"
puts "FIGURE spare_cells $spare_count"
puts "FIGURE spare_cells_used [llength $used]"
foreach inst $used {
  puts "SPARE_CELLS used [$inst getName] ([[$inst getMaster] getName])"
}
puts [format "FIGURE spare_area_um2 %.1f" [expr {$spare_area / double($dbu) / $dbu}]]
puts [format "FIGURE spare_area_pct %.3f" $share]
puts [format "FIGURE spare_worst_distance_um %.1f" [um $worst]]
puts "SPARE_CELLS farthest standard cell from a group centre: $worst_cell"

# Group table
if {[info exists ::env(SPARE_TABLE)] && $::env(SPARE_TABLE) ne ""} {
  set header {Group Region "x (um)" "y (um)" Cells Used}
  set widths {}
  foreach column [lsearch -all $header *] {
    set width [string length [lindex $header $column]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  proc table_row {row widths} {
    return [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] "  "]]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set table [open $::env(SPARE_TABLE) w]
  puts $table ".. Generated by scripts/spare_cells.tcl (make spare-list) from $odb_file. Do not edit."
  puts $table ""
  puts $table [format "The layout holds %d spare groups of %d cells, %.0f um2 in all or %.2f%% of the standard-cell area.\
    No standard cell lies farther than %.1f um from the centre of a group. Positions are group centres in um from the\
    die's southwest corner, and the region is the pin region that a group belongs to. %d of the cells are in use,\
    wired by a metal-only change, and the last column names them." \
    [dict size $groups] [expr {$spare_count / [dict size $groups]}] [expr {$spare_area / double($dbu) / $dbu}] $share [um $worst] \
    [llength $used]]
  puts $table ""
  puts $table $rule
  puts $table [table_row $header $widths]
  puts $table $rule
  foreach row [lsort -index 0 $rows] {
    puts $table [table_row $row $widths]
  }
  puts $table $rule
  close $table
}

# Picture with the groups highlighted. Selection works only in the GUI, which
# runs offscreen here.
if {[info exists ::env(SPARE_IMAGE)] && $::env(SPARE_IMAGE) ne ""} {
  if {![gui::enabled]} {
    fail "SPARE_IMAGE needs openroad -gui"
  } else {
    set die [$block getDieArea]
    file delete -force $::env(SPARE_IMAGE)
    select -type Inst -name spare_* -highlight 0
    foreach inst $used {
      select -type Inst -name [$inst getName] -highlight 1
    }
    save_image -area [list 0 0 [um [$die xMax]] [um [$die yMax]]] -width 800 \
      -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
      -display_option {{Instances/Physical/Fill cell} false} $::env(SPARE_IMAGE)
    if {![file exists $::env(SPARE_IMAGE)]} {
      fail "no picture written to $::env(SPARE_IMAGE)"
    }
  }
}

finish
puts "SPARE_CELLS PASS"
