read_db $::env(GOOD_ODB)
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {din_data[70]} -layer M4 -pin_size {0.192 0.024} -force_to_die_boundary \
  -location [list [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 2000.0}]]
write_db $::env(CHECK_ODB)
