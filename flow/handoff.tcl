# Hand-off views of the final database, one view (and one corner) a session:
# VIEW=lef, VIEW=spef or VIEW=lib with CORNER, VIEW=sdc with MODE. VIEW=spef
# with INPUT_ODB and SPEF extracts another database, for the ECO.
source [file dirname [info script]]/views.tcl
set view $::env(VIEW)
set final $::env(FLOW_DIR)/final
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set odb [expr {[info exists ::env(INPUT_ODB)] ? $::env(INPUT_ODB) : "$final/barograph_chip.odb"}]
read_checkpoint $odb [list $corner]

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $final/barograph_chip.lef
  }
  spef {
    # Nominal extraction, scaled to the corner's interconnect
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    lassign [dict get $corner_rc_scale $corner] resistance capacitance
    adjust_rc -res_factor $resistance -cc_factor $capacitance -gndc_factor $capacitance
    write_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$final/barograph_chip_$corner.spef"}]
  }
  lib {
    set sdc_mode func
    set ::clock_tree_built 1
    # The model counts a port's driving cell into every arc, so the board's
    # drivers are left out of the constraints, and the ports get an ideal edge
    set sdc_without_drivers 1
    source $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set_input_transition 0.0 [all_inputs]
    read_spef $final/barograph_chip_$corner.spef
    write_timing_model -library_name barograph_chip_$corner $final/barograph_chip_$corner.lib
  }
  sdc {
    set sdc_mode $::env(MODE)
    set ::clock_tree_built 1
    source $::env(SDC_FILE)
    write_sdc -no_timestamp $final/barograph_chip_$::env(MODE).sdc
  }
}
