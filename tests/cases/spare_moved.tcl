read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# A spare NAND three sites east of its place. OpenDB keeps a FIRM instance where it is, so the
# status is lifted for the move.
set inst [$block findInst spare_C02_nand1]
if {$inst == "NULL"} {
  error "no spare_C02_nand1 in $::env(GOOD_ODB)"
}
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 3 * $site_w}] $y
$inst setPlacementStatus $status
puts "[$inst getName] moved 3 sites east"
write_db $::env(CHECK_ODB)
