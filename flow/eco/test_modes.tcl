# ECO: a test mode (MODE=capture or shift) at the slow and fast corners. The
# scan inputs and RST_N reach registers whose clock arrives several
# nanoseconds after the tester's edge, and only these modes time them.
# Capture comes first, so that the delay that hold needs in front of RST_N
# stays within the recovery that capture's 10 ns allow.
source [file dirname [info script]]/../views.tcl
source [file dirname [info script]]/eco_settings.tcl
read_checkpoint $::env(INPUT_ODB)
set mode $::env(MODE)

set ::clock_tree_built 1
source [file dirname $::env(SDC_FILE)]/$mode.sdc
set_propagated_clock [all_clocks]
read_eco_parasitics {slow fast}
set block [ord::get_db_block]

# The 3 ns scan strobe of capture lies out of the output pads' reach, so
# repair leaves the outputs alone in this session
set_false_path -to [get_ports {P*_CODE* P*_FINE* MISO ERROR}]

set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "ECO %s before: setup %.3f ns, hold %.3f ns" $mode [sta::time_sta_ui $setup_before] [sta::time_sta_ui $hold_before]]

eco_edit_begin

# Scan data from a scan-in pad gets a net of its own, and the pads' nets are
# held, so that hold repair delays the chain's head and not the functional input
set held {}
foreach port $scan_in_ports {
  set net [[[pad_of_port $port] findITerm p2c] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] && [[$term getMTerm] getName] eq "SCD"} {
      lappend loads "[[$term getInst] getName]/SCD"
    }
  }
  if {[llength $loads] > 0 && [llength [$net getITerms]] > [llength $loads] + 1} {
    insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] -load_pins $loads \
      -buffer_name scan_in_split_$port -net_name scan_in_split_${port}_net
  }
  lappend held [$net getName]
}
foreach name $held {
  set_dont_touch [get_nets $name]
}

if {$mode eq "capture" && [sta::time_sta_ui $setup_before] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
foreach name $held {
  unset_dont_touch [get_nets $name]
}
eco_edit_end
puts [format "ECO %s after: setup %.3f ns, hold %.3f ns" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_db $::env(OUTPUT_ODB)
