source releases/1.1/flow/scripts/pnr_util.tcl
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# The rows in the gap between the SRAM rows are cut, so a cell there has no rail.
set srams [tile_buffer_srams $block]
set north [[lindex $srams 0] getBBox]
set south [[lindex $srams 4] getBBox]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] stray_buffer]
$buffer setLocation [expr {[$north xMin] + [to_dbu 2]}] [expr {([$south yMax] + [$north yMin]) / 2}]
$buffer setPlacementStatus FIRM
write_db $::env(CHECK_ODB)
