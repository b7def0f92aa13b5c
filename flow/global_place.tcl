# Global placement
source [file dirname [info script]]/views.tcl
read_checkpoint $::env(INPUT_ODB)

# The flow times func with SCAN_EN left free, so that repair also sees the
# shift paths. Sign-off holds each mode by its own case analysis.
set sdc_mode func
set sdc_test_free 1
source $::env(SDC_FILE)

# The placer counts every placement blockage against the free area of each pin
# region, wherever the blockage lies, and then diverges. The keep-out has no
# rows, so its blockage is set aside here and restored for legalization.
set block [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

set gpl_args [list -density $place_density -routability_driven]
if {$::env(TIMING_DRIVEN)} {
  lappend gpl_args -timing_driven
}
global_placement {*}$gpl_args

foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}
write_db [stage_output 3_1_global_place.odb]
