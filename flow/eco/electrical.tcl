# ECO: slew, capacitance and fanout at the slow corner. Placement parasitics
# stand in for the routes here, because nets that repair adds would have no
# extracted parasitics and read as unloaded; the margins cover the difference.
source [file dirname [info script]]/../views.tcl
source [file dirname [info script]]/eco_settings.tcl
read_checkpoint $::env(INPUT_ODB) slow

set sdc_mode func
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Nets held by case analysis still switch in some mode, and repair skips
# constant nets, so the mode controls are freed here
unset_case_analysis [get_ports {TEST_MODE SCAN_EN}]
unset_case_analysis [get_pins {*a_bist_en*/Q}]

eco_edit_begin
estimate_parasitics -placement
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
eco_edit_end
write_db $::env(OUTPUT_ODB)
