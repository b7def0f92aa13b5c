# Standard-cell area by class, one or more databases
#   AREA_DATABASES="place build/flow/3_place.odb cts build/flow/4_cts.odb" AREA_TABLE=area.rst
#   openroad -no_init -exit scripts/area_breakdown.tcl

set_thread_count 2

# Buffers, inverters and delay cells take their class from the instance name,
# the part after the last hierarchy separator. The first pattern that matches
# wins. New clock-structure cells need their prefix added here. Clock gates,
# flops and ties go by master whatever their name, cloned gates included.
set buffer_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set name_classes {
  clock_tree {clkbuf_* clkload* fclk_* port_branch_*}
  balance    {clock_delay_*}
  hold       {hold*}
  window     {window_delay_*}
  repair     {fanout* wire* load_slew* max_cap* max_length* rebuffer* split* input* output* place* scan_in_buffer_* scan_in_split_* closing_buffer_*}
}

# A buffer or delay cell without a known prefix that drives a clock net was
# added by the clock stage (the SRAM clock leads), so it joins the tree.
set clock_net_masters {sg13g2_buf_* sg13g2_dlygate*}

# Spare cells go by their name prefix, whatever their master
set spare_prefix spare_*

# Every other cell goes by master
set master_classes {
  fill       {sg13g2_fill_* sg13g2_decap_*}
  antenna    {sg13g2_antennanp}
  tie        {sg13g2_tiehi sg13g2_tielo}
  flop       {sg13g2_*df* sg13g2_dll* sg13g2_dlh*}
  clock_gate {sg13g2_slgcp_1 sg13g2_lgcp_1}
  logic      {sg13g2_a21o_* sg13g2_a21oi_* sg13g2_a221oi_* sg13g2_a22oi_* sg13g2_o21ai_*
              sg13g2_and* sg13g2_nand* sg13g2_or* sg13g2_nor* sg13g2_xor* sg13g2_xnor*
              sg13g2_mux* sg13g2_inv_* sg13g2_ebufn_* sg13g2_einvn_*}
}

# Report order and table rows. Fill, macros and the pad ring (pads, bond pads,
# corners and pad fillers) stay out of the total.
set standard_classes {logic flop clock_gate clock_tree balance hold window repair tie antenna spare other}
set titles {
  logic      "Logic"
  flop       "Flops and latches"
  clock_gate "Clock gates"
  clock_tree "Clock tree buffers"
  balance    "Balancing delay cells"
  hold       "Hold cells"
  window     "Window delay cells"
  repair     "Repair buffers"
  tie        "Tie cells"
  antenna    "Antenna diodes"
  spare      "Spare cells"
  other      "Other"
  total      "Standard cells"
  fill       "Fill cells"
  macro      "SRAM macros"
  pad        "Pad ring cells"
}
set report_classes [concat $standard_classes total fill macro pad]

set failed 0
proc fail {message} {
  puts "AREA_BREAKDOWN FAIL $message"
  set ::failed 1
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Clock tree names carry the clock net's name with its slashes escaped, so
# only an unescaped slash separates hierarchy
proc local_name {name} {
  set cut [string last / [string map {\\/ __} $name]]
  return [string range $name [expr {$cut + 1}] end]
}

proc drives_clock_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc class_of {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    return macro
  }
  if {[string match PAD* $type] || [string match COVER* $type]} {
    return pad
  }
  if {[string match $::spare_prefix [local_name [$inst getName]]]} {
    return spare
  }
  if {[matches $master_name $::buffer_masters]} {
    set name [local_name [$inst getName]]
    foreach {class patterns} $::name_classes {
      if {[matches $name $patterns]} {
        return $class
      }
    }
    if {[matches $master_name $::clock_net_masters] && [drives_clock_net $inst]} {
      return clock_tree
    }
  }
  foreach {class patterns} $::master_classes {
    if {[matches $master_name $patterns]} {
      return $class
    }
  }
  return other
}

# Inputs
foreach name {AREA_DATABASES AREA_TABLE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
    exit 1
  }
}
set databases $::env(AREA_DATABASES)
if {[llength $databases] % 2 != 0} {
  fail "AREA_DATABASES must hold label and file pairs"
  exit 1
}

# One database at a time. Areas are summed in database units squared, so the
# totals compare exactly.
set labels {}
foreach {label path} $databases {
  if {$label in $labels} {
    fail "label $label is given twice"
    exit 1
  }
  lappend labels $label
  foreach class $report_classes {
    set count($label,$class) 0
    set area($label,$class) 0
  }
  if {![file exists $path]} {
    fail "$label: no file $path"
    continue
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "$label: cannot read $path: $message"
    continue
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$label: $path holds no block"
    continue
  }
  set block [$chip getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set scale($label) [expr {double($dbu) * $dbu}]

  set all_count 0
  set all_area 0
  set core_count 0
  set core_area 0
  array unset other_masters
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight]}]
    incr all_count
    incr all_area $cell_area
    if {[string match CORE* [$master getType]]} {
      incr core_count
      incr core_area $cell_area
    }
    set class [class_of $inst]
    incr count($label,$class)
    incr area($label,$class) $cell_area
    if {$class eq "other"} {
      lappend other_masters([$master getName]) [$inst getName]
    }
  }

  foreach class $standard_classes {
    incr count($label,total) $count($label,$class)
    incr area($label,total) $area($label,$class)
  }

  # Every instance in exactly one bucket, and the standard-cell classes with
  # fill making up exactly the core cells
  set bucket_count [expr {$count($label,total) + $count($label,fill) + $count($label,macro) + $count($label,pad)}]
  set bucket_area [expr {$area($label,total) + $area($label,fill) + $area($label,macro) + $area($label,pad)}]
  if {$bucket_count != $all_count || $bucket_area != $all_area} {
    fail "$label: classes hold $bucket_count cells of $bucket_area dbu2, the database $all_count of $all_area"
  }
  set standard_count [expr {$count($label,total) + $count($label,fill)}]
  set standard_area [expr {$area($label,total) + $area($label,fill)}]
  if {$standard_count != $core_count || $standard_area != $core_area} {
    fail "$label: standard-cell classes and fill hold $standard_count cells of $standard_area dbu2,\
      the core cells are $core_count of $core_area"
  }

  foreach class $report_classes {
    puts [format "AREA %s %s %d %.2f" $label $class $count($label,$class) \
      [expr {$area($label,$class) / $scale($label)}]]
  }
  foreach master [lsort [array names other_masters]] {
    set names $other_masters($master)
    puts [format "AREA_OTHER %s %s %d %s" $label $master [llength $names] [lindex $names 0]]
  }
  if {$count($label,total) == 0} {
    fail "$label: $path holds no standard cells"
  }
  if {$count($label,other) > 0} {
    fail "$label: $count($label,other) cells fit no class"
  }
  odb::dbDatabase_destroy $db
}

# Table, one column per database: area in um2 with the cell count
proc grouped {number} {
  set text [format %.0f $number]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}
set rows [list [concat [list Class] $labels]]
foreach class $report_classes {
  set row [list [dict get $titles $class]]
  foreach label $labels {
    if {[info exists scale($label)]} {
      lappend row "[grouped [expr {$area($label,$class) / $scale($label)}]] ([grouped $count($label,$class)])"
    } else {
      lappend row "n/a"
    }
  }
  lappend rows $row
}
set widths [lrepeat [llength [lindex $rows 0]] 0]
foreach row $rows {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_row {row widths} {
  set cells {}
  foreach cell $row width $widths {
    lappend cells [format "%-*s" $width $cell]
  }
  return [string trimright [join $cells "  "]]
}

set table [open $::env(AREA_TABLE) w]
puts $table ".. Generated by scripts/area_breakdown.tcl (make area-breakdown). Do not edit."
puts $table ""
puts $table "Cell area in um2, with the cell count in parentheses. The standard-cell total leaves out fill cells,"
puts $table "SRAM macros and the pad ring."
puts $table ""
puts $table $rule
puts $table [table_row [lindex $rows 0] $widths]
puts $table $rule
foreach row [lrange $rows 1 end] {
  puts $table [table_row $row $widths]
}
puts $table $rule
puts $table ""
puts $table "Databases:"
puts $table ""
foreach {label path} $databases {
  puts $table "- $label: ``$path``"
}
close $table

if {$failed} {
  puts "AREA_BREAKDOWN FAIL"
  exit 1
}
puts "AREA_BREAKDOWN PASS"
