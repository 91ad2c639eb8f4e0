read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# The nearest logic gate outside the spares takes one input from a spare inverter's output.
# Repeaters, registers and clock gates are passed over, since their first input may be a clock or
# the scan enable.
set spare [$block findInst spare_N05_inv0]
if {$spare == "NULL"} {
  error "no spare_N05_inv0 in $::env(GOOD_ODB)"
}
lassign [$spare getLocation] x y
set nearest ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] != "CORE" || [$inst isDoNotTouch]} continue
  if {[regexp {^(BUF|INV|HB[0-9]|SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      set input $iterm
      break
    }
  }
  if {$input == ""} continue
  lassign [$inst getLocation] inst_x inst_y
  set length [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
  if {$nearest == "" || $length < [lindex $nearest 0]} {
    set nearest [list $length $input]
  }
}
if {$nearest == ""} {
  error "no logic gate near spare_N05_inv0"
}
set input [lindex $nearest 1]

# OpenDB refuses a new connection to a dont_touch instance, so the flag is lifted for it.
set net [odb::dbNet_create $block case_load]
set flag [$spare isDoNotTouch]
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch $flag
$input disconnect
$input connect $net
puts "spare_N05_inv0/Y drives [[$input getInst] getName]/[[$input getMTerm] getName]"
write_db $::env(CHECK_ODB)
