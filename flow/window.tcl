# Event output window against the forwarded clocks, one corner a session.
# With OUTPUT_ODB, CORNER=fast adds delay on the data side until falling data
# holds with window_hold_target to spare. Otherwise it only reports, with SPEF
# if given.
source [file dirname [info script]]/views.tcl
set corner $::env(CORNER)
read_checkpoint $::env(INPUT_ODB) [list $corner]

set sdc_mode func
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
proc load_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics

report_window $corner before
if {$corner eq "fast" && [info exists ::env(OUTPUT_ODB)]} {
  foreach pass {1 2 3} {
    set added [window_delay_pass]
    puts "window pass $pass: $added delay cells"
    if {$added == 0} break
    adopt_into_regions
    detailed_placement
    load_parasitics
  }
  report_window $corner after
  write_db $::env(OUTPUT_ODB)
}
