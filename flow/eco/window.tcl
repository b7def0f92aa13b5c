# ECO: the event output window at the fast corner, with delay cells in front
# of the data pads that hold too little
source [file dirname [info script]]/../views.tcl
read_checkpoint $::env(INPUT_ODB) fast

set sdc_mode func
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_eco_parasitics fast

lassign [report_window fast before] hold setup
if {$hold < $window_hold_target} {
  eco_edit_begin
  foreach pass {1 2 3} {
    set added [window_delay_pass]
    puts "window pass $pass: $added delay cells"
    if {$added == 0} break
  }
  eco_edit_end
  report_window fast after
}
write_db $::env(OUTPUT_ODB)
