# Bad input for scripts/spare_cells.tcl: a copy of a database without the XOR
# of spare group 00, with input A of spare_01_nand2 moved from its tie cell to
# a flop's output, and with spare_02_nor2 off its VDD
read_db $::env(SPARE_SOURCE)
set block [ord::get_db_block]

# The flow marks spare cells and their tie nets dont-touch, which the database
# enforces on every edit, so the marks come off first
set xor [$block findInst spare_00_xor2]
$xor setDoNotTouch 0
foreach term [$xor getITerms] {
  if {[$term getNet] ne "NULL"} {
    [$term getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $xor

set nand [$block findInst spare_01_nand2]
set input [$nand findITerm A]
$nand setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst findITerm Q] eq "NULL"} continue
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL"} break
}
$input connect $net
$nand setDoNotTouch 1

set nor [$block findInst spare_02_nor2]
$nor setDoNotTouch 0
[$nor findITerm VDD] disconnect
$nor setDoNotTouch 1
puts "damaged: spare_00_xor2 removed, spare_01_nand2/A on [$net getName], spare_02_nor2/VDD open"

write_db $::env(SPARE_DAMAGED)
