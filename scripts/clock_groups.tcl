# Clock arrivals by group on a routed database at one corner, in func mode,
# with the tree's cells by class and size
#   GROUPS_ODB=design.odb GROUPS_SPEF=design_slow.spef GROUPS_CORNER=slow
#   openroad -no_init -exit scripts/clock_groups.tcl

source [file join [file dirname [info script]] .. flow views.tcl]
foreach name {GROUPS_ODB GROUPS_SPEF GROUPS_CORNER} {
  if {![info exists ::env($name)] || ![file exists $::env($name)] && $name ne "GROUPS_CORNER"} {
    puts "CLOCK_GROUPS FAIL $name is not set or names no file"
    exit 1
  }
}
set corner $::env(GROUPS_CORNER)
read_checkpoint $::env(GROUPS_ODB) [list $corner]
read_spef $::env(GROUPS_SPEF)
set sdc_mode func
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow sdc barograph.sdc]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
puts "CLOCK_GROUPS $corner on $::env(GROUPS_ODB)"
clock_group_summary

# Tree cells by class and master. The class goes by the instance name, as in
# the area breakdown, and the SRAM clock leads join the tree.
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^(clkbuf_|clkload|fclk_|port_branch_)} $name] || [string match *.u_clock_lead $name]} {
    set class tree
  } elseif {[string match clock_delay_* $name]} {
    set class balance
  } elseif {[string match hold* $name]} {
    set class hold
  } else {
    continue
  }
  dict lappend cells "$class [$master getName]" [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}
foreach key [lsort [dict keys $cells]] {
  set areas [dict get $cells $key]
  puts [format "CLOCK_CELLS %-30s %5d cells %10.1f um2" $key [llength $areas] [tcl::mathop::+ {*}$areas]]
}

# Skew and insertion over the CLK registers, late at slow and early at fast,
# with the clock gates and SRAM clock pins beside them
if {$corner eq "fast"} {
  set property arrival_min_rise
} else {
  set property arrival_max_rise
}
proc spread {label pins} {
  set values [lmap pin $pins {get_property $pin $::property}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "CLOCK_SPREAD %-14s %5d pins  mean %.3f min %.3f max %.3f skew %.3f" $label [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high [expr {$high - $low}]]
}
spread clk_registers [clk_register_pins]
spread clock_gates [get_pins -of_objects [get_cells -filter "ref_name == $icg_cell"] -filter "name == CLK"]
spread sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $sram_cell"] -filter "name == A_CLK"]
