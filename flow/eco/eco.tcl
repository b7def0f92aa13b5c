# ECO on the routed database: timing repair in func at the slow and fast
# corners, detailed routing of everything the ECO sessions changed,
# antennas and fill, then the final database, DEF and netlist. Nothing is
# extracted here, so that the final database keeps the router's patches.
source [file dirname [info script]]/../views.tcl
source [file dirname [info script]]/eco_settings.tcl
read_checkpoint $::env(INPUT_ODB)
set reports $::env(FLOW_DIR)/reports

set sdc_mode func
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_eco_parasitics {slow fast}

# The event outputs are judged by the window session, one corner a session
set_false_path -to [get_ports {P*_CODE* P*_FINE*}]

set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "ECO func before: setup %.3f ns, hold %.3f ns" [sta::time_sta_ui $setup_before] [sta::time_sta_ui $hold_before]]

eco_edit_begin
if {[sta::time_sta_ui $setup_before] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
eco_edit_end
puts [format "ECO func after: setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Antennas on the changed routes, then detailed routing from the global
# routes. Cells that legalization moved leave pins that the old wires block
# (DRT-1231 on nets that no edit touched), so every signal wire goes first.
if {[check_antennas]} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -droute_end_iter $droute_end_iter -verbose 1 -output_drc $reports/6_eco_drc.rpt
foreach round {1 2 3} {
  if {![check_antennas]} break
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route -droute_end_iter $droute_end_iter -verbose 1 -output_drc $reports/6_eco_drc_$round.rpt
}
filler_placement $fill_cells
check_placement -verbose
puts "ECO antennas: [check_antennas -report_file $reports/6_eco_antennas.txt] violations"

global_connect
file mkdir $::env(FLOW_DIR)/final
write_db $::env(FLOW_DIR)/final/barograph_chip.odb
write_def $::env(FLOW_DIR)/final/barograph_chip.def
write_verilog -remove_cells $fill_cells $::env(FLOW_DIR)/final/barograph_chip.v
