# ECO: hold in a test mode (MODE=shift or capture), at the slow and fast
# corners. The scan inputs and RST_N reach registers whose clock arrives
# several nanoseconds after the tester's edge, and only these modes time them.
source [file dirname [info script]]/../views.tcl
read_checkpoint $::env(INPUT_ODB)

set ::clock_tree_built 1
source [file dirname $::env(SDC_FILE)]/$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_eco_parasitics {slow fast}

set hold_before [sta::worst_slack_cmd min]
puts [format "ECO %s before: hold %.3f ns" $::env(MODE) [sta::time_sta_ui $hold_before]]
if {$hold_before < 0} {
  eco_edit_begin
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
  eco_edit_end
  puts [format "ECO %s after: hold %.3f ns" $::env(MODE) [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
write_db $::env(OUTPUT_ODB)
