# Scan flop swap, ahead of the power grid
source [file dirname [info script]]/views.tcl
read_checkpoint $::env(INPUT_ODB)

set block [ord::get_db_block]

# Test enable: the net on the SCE pins of the RTL's own clock gates, or the
# SCAN_EN pad's output where the RTL ties them.
proc driver_master {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[[$term getInst] getMaster] getName]
    }
  }
  return ""
}
set scan_enable ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $icg_cell} continue
  if {![regexp {u_regs_gate} [$inst getName]]} continue
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL" && ![string match sg13g2_tie* [driver_master $net]]} {
    set scan_enable $net
  }
}
if {$scan_enable eq ""} {
  foreach term [[[$block findBTerm SCAN_EN] getNet] getITerms] {
    set scan_enable [[[$term getInst] findITerm p2c] getNet]
  }
}
puts "test enable net [$scan_enable getName]"

# Clock gates that synthesis added have SCE tied low: join them to the test enable
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $icg_cell} continue
  set term [$inst findITerm SCE]
  set net [$term getNet]
  if {$net ne "NULL" && [string match sg13g2_tielo [driver_master $net]]} {
    $term disconnect
    $term connect $scan_enable
    incr joined
  }
}
puts "joined $joined clock gates to the test enable"

# Flops to their scan twins. Each chain stays open here: SCD takes the flop's
# own output until the chains are stitched in placement order. The reset release
# register stays out, because shifting through it would clear every chain.
proc drives_resets {inst} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "RESET_B"} {
        return 1
      }
    }
  }
  return 0
}
set swapped 0
foreach inst [$block getInsts] {
  set from [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $from]} continue
  if {[drives_resets $inst]} {
    puts "[$inst getName] drives the reset tree and stays out of the chains"
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} continue
    dict set connections [[$term getMTerm] getName] [$term getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flop_map $from]] $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  foreach output {Q Q_N} {
    if {[dict exists $connections $output]} {
      [$scan_flop findITerm SCD] connect [dict get $connections $output]
      break
    }
  }
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "swapped $swapped flops to scan flops"

# Ties left without loads
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set net [$term getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    odb::dbInst_destroy $inst
  }
}

source [file dirname [info script]]/spare_cells.tcl

report_design_area
write_db [stage_output 2_2_scan.odb]
