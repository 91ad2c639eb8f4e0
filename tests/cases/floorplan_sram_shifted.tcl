source flow/scripts/pnr_util.tcl
read_db $::env(GOOD_ODB)
set sram [lindex [tile_buffer_srams [ord::get_db_block]] 5]
$sram setPlacementStatus PLACED
$sram setLocation {*}[lmap value [$sram getLocation] offset {0.216 0} {expr {$value + [to_dbu $offset]}}]
$sram setPlacementStatus FIRM
write_db $::env(CHECK_ODB)
