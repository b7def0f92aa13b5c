# Constraints of one mode on the placed database: every object that the SDC
# names exists, and no endpoint is left unconstrained (MODE, or MODE_SDC for
# another file)
source [file dirname [info script]]/views.tcl
read_checkpoint $::env(INPUT_ODB)
set mode $::env(MODE)

set sdc [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
if {[info exists ::env(MODE_SDC)] && $::env(MODE_SDC) ne ""} {
  set sdc $::env(MODE_SDC)
}
utl::teeStringBegin
source $sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $sdc_log]

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]

# Output ports that carry a generated clock are its source, not an endpoint
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unconstrained {}
if {[regexp {unconstrained endpoints?\.\n((?:  \S+\n?)+)} $setup_log -> listed]} {
  foreach endpoint [split [string trim $listed] "\n"] {
    set endpoint [string trim $endpoint]
    if {$endpoint ni $clock_ports} {
      lappend unconstrained $endpoint
    }
  }
}
set other [regexp -all -line {^Warning: There (is|are) \d+ (combinational loop|generated clock).*$} $setup_log]

# Spare flops have their clock pin on a tie cell, and they are the only
# registers that may go unclocked
set unclocked {}
if {[regexp {unclocked register/latch pins?\.\n((?:  \S+\n?)+)} $setup_log -> listed]} {
  foreach pin [split [string trim $listed] "\n"] {
    set pin [string trim $pin]
    if {![regexp {^spare_\d+_flop/CLK$} $pin]} {
      lappend unclocked $pin
    }
  }
} elseif {[regexp -line {^Warning: There (is|are) \d+ unclocked} $setup_log]} {
  lappend unclocked "unclocked pins not listed"
}
if {[llength $unclocked] > 0} {
  incr other
}

set report [open $::env(FLOW_DIR)/reports/3_place_$mode.constraints.txt w]
puts $report $sdc_log
puts $report $setup_log
close $report

puts "MODE $mode unmatched [llength $unmatched] unconstrained [llength $unconstrained] other $other"
foreach line [concat $unmatched [lrange $unconstrained 0 9] [lrange $unclocked 0 9]] {
  puts "  $line"
}
if {[llength $unmatched] > 0 || [llength $unconstrained] > 0 || $other > 0} {
  exit 1
}
