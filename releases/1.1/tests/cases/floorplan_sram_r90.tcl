source releases/1.1/flow/scripts/pnr_util.tcl
read_db $::env(GOOD_ODB)
set sram [lindex [tile_buffer_srams [ord::get_db_block]] 2]
$sram setPlacementStatus PLACED
$sram setOrient R90
$sram setPlacementStatus FIRM
write_db $::env(CHECK_ODB)
