# Placement repair and legalization, on the stitched database
source [file dirname [info script]]/views.tcl
read_checkpoint $::env(INPUT_ODB)

set sdc_mode func
set sdc_test_free 1
source $::env(SDC_FILE)

# Electrical repair and timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"

# Legalization
adopt_into_regions
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db [stage_output 3_place.odb]
write_verilog [stage_output 3_place.v]
