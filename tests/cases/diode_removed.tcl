# A copy of INPUT_ODB without the diode that flow/diodes.tcl matches to the
# first SRAM A_ADDR pin by name, written to OUTPUT_ODB
source [file dirname [info script]]/../../flow/settings.tcl
source [file dirname [info script]]/../../flow/diodes.tcl
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set pins {}
foreach target [hard_diode_targets $block] {
  set term [lindex $target 0]
  if {[string match {A_ADDR*} [[$term getMTerm] getName]]} {
    lappend pins [list "[[$term getInst] getName]/[[$term getMTerm] getName]" $target]
  }
}
lassign [lindex [lsort -index 0 $pins] 0] name target
lassign $target term x y
set best ""
foreach other [[$term getNet] getITerms] {
  if {[[[$other getInst] getMaster] getName] ne $antenna_diode} continue
  lassign [hard_diode_centre $other] dx dy
  set distance [expr {hypot($dx - $x, $dy - $y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best [$other getInst]
    set best_distance $distance
  }
}
if {$best eq ""} {
  puts "no diode on the net of $name"
  exit 1
}
puts "removed [$best getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from it"
puts "removed diode of $name"
odb::dbInst_destroy $best
write_db $::env(OUTPUT_ODB)
