# Bad input for scripts/check_floorplan.tcl: a copy of the placed database with
# a north macro turned to R0, a cell moved into the keep-out, two south pads
# swapped and one flop put back to its plain type. The check must fail on it.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_pin\\?\[2\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    $inst setLocation [expr {[$core xMax] - 20000}] [expr {[$core yMax] - 20000}]
    break
  }
}

set first [$block findInst u_pad_p0_code_1]
set second [$block findInst u_pad_p0_fine_6]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
lassign [$first getLocation] x0 y0
lassign [$second getLocation] x1 y1
$first setLocation $x1 $y1
$second setLocation $x0 $y0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    set name [$inst getName]
    set connections {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getMTerm] getName] in {CLK D RESET_B Q}} {
        dict set connections [[$term getMTerm] getName] [$term getNet]
      }
    }
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] $name]
    dict for {pin net} $connections {
      [$plain findITerm $pin] connect $net
    }
    $plain setLocation $x $y
    $plain setPlacementStatus PLACED
    break
  }
}

write_db $::env(DAMAGED_ODB)
