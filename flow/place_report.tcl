# Placement reports: slow-corner timing, supply connections and congestion
source [file dirname [info script]]/views.tcl
read_checkpoint $::env(INPUT_ODB)
set sdc_mode func
source $::env(SDC_FILE)
set reports $::env(FLOW_DIR)/reports

# Timing at the slow corner, 5% OCV and 0.3 ns setup uncertainty from the SDC
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/3_place_hold.rpt
puts [format "PLACE setup_wns_ns %.3f" [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]]
puts [format "PLACE setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "PLACE hold_wns_ns %.3f" [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]]
report_design_area

# Every cell and macro on the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Congestion estimate with the routing stage's layer adjustments
set_routing_layers -signal Metal2-[lindex $signal_layers end]
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/3_place_congestion.rpt
