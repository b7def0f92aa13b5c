# Global routing, antenna repair and fill cells, ahead of detailed routing
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/diodes.tcl
read_checkpoint $::env(INPUT_ODB)

set sdc_mode func
set sdc_test_free 1
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_DIR)/reports

# Layers and their capacity. Metal2 and Metal3 carry most pin access, and
# crowding them slows detailed routing, so global routing keeps their use down.
set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock Metal2-[lindex $signal_layers end]
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# Electrical repair on the global routes. The long nets between registers and
# SRAM pins read well under their limits on placement parasitics and over them
# once routed, so they are buffered here, where their routes are known. The
# BIST and test controls are freed from case analysis, since their nets
# switch in the other modes.
unset_case_analysis [get_ports TEST_MODE]
unset_case_analysis [get_pins {*a_bist_en*/Q}]
global_route -start_incremental
repair_design -slew_margin $grt_electrical_margin -cap_margin $grt_electrical_margin
adopt_into_regions
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports TEST_MODE]
set_case_analysis 0 [get_pins {*a_bist_en*/Q}]
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# A diode beside every input of an SRAM or pad cell and beside every gate
# that their outputs drive (flow/diodes.tcl), legalized with the rest
global_route -start_incremental
hard_diodes_top_up grt
adopt_into_regions
detailed_placement
global_route -end_incremental
hard_diodes_report grt

# Antennas, with diodes placed and the changed nets routed again
repair_antennas $antenna_diode -iterations 3 -ratio_margin $antenna_ratio_margin
check_antennas -report_file $reports/5_1_antennas.txt

# Fill cells go in before detailed routing, which then routes around them
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db [stage_output 5_1_grt.odb]
