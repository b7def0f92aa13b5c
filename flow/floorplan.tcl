# Floorplan: die, pad ring, macros, keep-out and pin regions
source [file dirname [info script]]/views.tcl
read_netlist $::env(NETLIST)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Die and core
set core_margin [expr {$pad_offset + $pad_depth + $core_gap}]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {floor(($die_width - $core_margin) / $site_width) * $site_width}]
set core_y1 [expr {floor(($die_height - $core_margin) / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set core_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Tracks on the cells' own grid, so that the router reaches every pin
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -]

# Supply connections of pads, cells and macros
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect

# Pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $pad_offset

proc pad_instance {name} {
  if {[string match u_pad_* $name]} {
    return $name
  }
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  foreach term [[$port getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$term getInst] getMaster] getName]]} {
      return [[$term getInst] getName]
    }
  }
  error "port $name has no pad"
}

# Pads are spread at an even pitch over the row, each centred on its site.
# The east row has more sites than pads, and its spare sites stay empty.
set pad_width 80.0
set row_length(IO_SOUTH) [expr {$die_width - 2 * ($pad_offset + $pad_depth)}]
set row_length(IO_NORTH) $row_length(IO_SOUTH)
set row_length(IO_WEST) [expr {$die_height - 2 * ($pad_offset + $pad_depth)}]
set row_length(IO_EAST) $row_length(IO_WEST)
set row_start [expr {$pad_offset + $pad_depth}]
foreach {row names sites} [list IO_SOUTH $pads_south [llength $pads_south] \
                               IO_NORTH $pads_north [llength $pads_north] \
                               IO_WEST $pads_west [llength $pads_west] \
                               IO_EAST $pads_east $east_sites] {
  set pitch [expr {$row_length($row) / $sites}]
  set index 0
  foreach name $names {
    set location [expr {round($row_start + ($index + 0.5) * $pitch - $pad_width / 2)}]
    place_pad -row $row -location $location [pad_instance $name]
    incr index
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pad_filler_cells
}
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond $bond_pad -offset [list 5.0 -70.0] $pad_cells
ports_on_signal_layers
remove_io_rows

# Keep-out and pin regions. South pins split the core width, north pins the
# width west of the keep-out, and each pin's macro pair is centred on its region.
set keepout_x [snap [expr {$keepout_fraction * $core_height}] $site_width]
set keepout_y [snap [expr {$keepout_fraction * $core_height}] $row_height]
set south_split [snap [expr {$core_x0 + $core_width / 2}] $site_width]
set north_split [snap [expr {$core_x0 + ($core_width - $keepout_x) / 2}] $site_width]
set south_band_top [expr {$core_y0 + [snap $south_band $row_height]}]
set north_band_bottom [expr {$core_y1 - [snap $north_band $row_height]}]
set region_box(0) [list $core_x0 $core_y0 $south_split $south_band_top]
set region_box(1) [list $south_split $core_y0 $core_x1 $south_band_top]
set region_box(2) [list $core_x0 $north_band_bottom $north_split $core_y1]
set region_box(3) [list $north_split $north_band_bottom [expr {$core_x1 - $keepout_x}] $core_y1]

# Macros. Each pin's two macros sit side by side over its region, with the
# pin's control channel between them. The south row faces its pins down (R0)
# onto the south band, the north row up (MX) onto the north band.
set sram_master [[ord::get_db] findMaster $sram_cell]
set macro_width [expr {[$sram_master getWidth] / double($dbu)}]
set macro_height [expr {[$sram_master getHeight] / double($dbu)}]
set south_row_y [expr {$south_band_top + [snap $macro_halo $row_height]}]
set north_row_y [expr {$north_band_bottom - [snap [expr {$macro_halo + $macro_height}] $row_height]}]
set pair_width [expr {2 * $macro_width + $macro_channel}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  if {![regexp {g_pin\\?\[(\d)\\?\].*g_sram\\?\[(\d)\\?\]} [$inst getName] -> pin memory]} {
    error "macro [$inst getName] belongs to no pin"
  }
  lassign $region_box($pin) x0 y0 x1 y1
  set pair_x [snap [expr {($x0 + $x1 - $pair_width) / 2}] $site_width]
  set x [expr {$pair_x + $memory * [snap [expr {$macro_width + $macro_channel}] $site_width]}]
  if {$pin < 2} {
    place_macro -macro_name [$inst getName] -location [list $x $south_row_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_row_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# Keep-out for the monitor: no cells, macros or signal wires
set keepout [list [expr {round(($core_x1 - $keepout_x) * $dbu)}] [expr {round(($core_y1 - $keepout_y) * $dbu)}] \
                  [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# Rows stop at macros and their halos, and are cut back from the keep-out, so
# that no cell can land in either. The row right under the keep-out is cut back
# too, because its upper rail would run along the edge of the Metal1 blockage
# and the power grid leaves that rail unconnected.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
lassign $keepout keepout_x0 keepout_y0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keepout_y0 || [$box xMax] <= $keepout_x0} continue
  set site [$row getSite]
  set sites [expr {($keepout_x0 - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Netlist clean-up ahead of placement. The buffers that mapping added go, and
# repair_design buffers the nets again once cells have places. Tie cells are
# split here, before the pin regions take their members, so that each tie joins
# the region of the pin that it serves.
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
remove_buffers

# Pin regions. Each pin's logic is held to its part of the band on its own edge,
# next to its pads and the pin edges of its macros.
foreach pin {0 1 2 3} {
  set region [odb::dbRegion_create $block pin$pin]
  $region setRegionType INCLUSIVE
  lassign $region_box($pin) x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region pin$pin]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    if {[regexp {^u_core\.g_pin\\?\[(\d)\\?\]\.u_pin/} [$inst getName] -> owner] && $owner == $pin} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "pin $pin has no cells to place in its region"
  }
  puts "pin$pin region [format {%.1f %.1f %.1f %.1f} $x0 $y0 $x1 $y1] holds $members cells"
}

report_design_area
write_db [stage_output 2_1_floorplan.odb]
