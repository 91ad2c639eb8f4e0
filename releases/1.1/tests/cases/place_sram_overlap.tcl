source releases/1.1/flow/scripts/pnr_util.tcl
read_db $::env(GOOD_ODB)

# Banks 1 and 2 stand back to back, so five sites west puts bank 2 on bank 1.
set sram [lindex [tile_buffer_srams [ord::get_db_block]] 2]
set site_w [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x - 5 * $site_w}] $y
$sram setPlacementStatus FIRM
write_db $::env(CHECK_ODB)
