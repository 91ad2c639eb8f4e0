read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 432}] [$die yMax]]
write_db $::env(CHECK_ODB)
