read_db $::env(GOOD_ODB)
set db [ord::get_db]

# Two of every five LVT logic cells become their SLVT twins. OpenDB refuses to swap a dont_touch
# cell (the spares), so those are left.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
  if {[$inst isDoNotTouch]} continue
  if {[incr count] % 5 >= 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin == "NULL" || ![$inst swapMaster $twin]} {
    error "no SLVT twin for [$inst getName]"
  }
}
write_db $::env(CHECK_ODB)
