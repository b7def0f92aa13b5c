# Bad input for scripts/area_breakdown.tcl: a copy of a database with a stray
# buffer under no known prefix and a bus keeper, which no class covers
read_db $::env(AREA_SOURCE)
set block [ord::get_db_block]
foreach {name master} {stray_buffer sg13g2_buf_2 stray_keeper sg13g2_sighold} {
  odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
}
write_db $::env(AREA_DAMAGED)
