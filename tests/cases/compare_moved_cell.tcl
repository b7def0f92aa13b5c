# Bad input for scripts/compare_builds.sh: the final database with one
# standard cell moved by one site, written as DEF
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
    puts "moved [$inst getName] by one site"
    break
  }
}
write_def $::env(MOVED_DEF)
