# Power grid
source [file dirname [info script]]/views.tcl
read_checkpoint $::env(INPUT_ODB)

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring fed by the supply pads, Metal1 rails, TopMetal1 and TopMetal2 straps
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across the macro's Metal4 supply pins, up to TopMetal1
define_pdn_grid -name sram_grid -macro -cells $sram_cell -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
write_db [stage_output 2_3_pdn.odb]
