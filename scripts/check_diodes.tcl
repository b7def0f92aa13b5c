# A diode beside every input of an SRAM or pad cell and beside every gate
# that their outputs drive, one for each pin, within the distance that
# flow/diodes.tcl sets, on the database INPUT_ODB
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/diodes.tcl
if {![file exists $::env(INPUT_ODB)]} {
  puts "DIODES FAIL: no database $::env(INPUT_ODB)"
  exit 1
}
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set missing [hard_diodes_report final]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_diode} {
    incr diodes
  }
}
puts "DIODES final: $diodes diodes in the database"
if {$hard_diode_targets_count == 0} {
  puts "DIODES FAIL: no pin at a hard block found"
  exit 1
}
if {$missing > 0} {
  puts "DIODES FAIL: $missing pins without their diode"
  exit 1
}
puts "DIODES PASS"
