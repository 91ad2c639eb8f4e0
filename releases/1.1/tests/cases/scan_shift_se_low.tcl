read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# The middle scan flop by name gets its scan enable from a new tie-low cell, so it loads D in
# shift while its SI stays stitched.
set flops [lsort [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  $inst getName
}]]
set flop [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "[$flop getName] SE tied low"
write_db $::env(CHECK_ODB)
