# Kit views, corners and checkpoints, shared by the OpenROAD stages
source [file dirname [info script]]/settings.tcl

proc read_corners {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc stage_setup {} {
  source $::kit_platform/setRC.tcl
  set_dont_use $::dont_use_cells
  set_thread_count $::threads
}

proc read_netlist {netlist} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_corners
  read_verilog $netlist
  link_design $::design_top
  stage_setup
}

proc read_checkpoint {odb} {
  read_corners
  read_db $odb
  stage_setup
}

proc stage_output {name} {
  return $::env(FLOW_DIR)/$name
}

# Buffers and sized cells that repair adds join no pin region. Each one that
# lies inside a region joins its group, or legalization pushes it out.
proc adopt_into_regions {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$inst isPad] || [$inst isBlock]} continue
        lassign [$inst getLocation] x y
        if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
        }
      }
    }
  }
  puts "adopted $adopted cells into pin regions"
}
