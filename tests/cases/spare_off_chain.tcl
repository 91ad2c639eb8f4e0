read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# A spare flop taken out of its chain: what followed it takes the scan data from before it, its
# SI goes to its group's tie-low and its QN is left without a load.
set flop [$block findInst spare_E04_dff1]
set tie [$block findNet spare_E04_lo]
if {$flop == "NULL" || $tie == "NULL"} {
  error "no spare_E04_dff1 or spare_E04_lo in $::env(GOOD_ODB)"
}
set before [[$flop findITerm SI] getNet]
set after [[$flop findITerm QN] getNet]
if {$before == "NULL" || $after == "NULL"} {
  error "spare_E04_dff1 is in no chain"
}

# OpenDB refuses new connections to dont_touch instances and nets, so their flags are lifted
# for the edit.
set flagged {}
foreach object [concat [list $flop $tie $before $after] [lmap iterm [$after getITerms] {$iterm getInst}]] {
  if {[$object isDoNotTouch]} {
    lappend flagged $object
    $object setDoNotTouch 0
  }
}
foreach iterm [$after getITerms] {
  if {[$iterm getInst] == $flop} continue
  $iterm disconnect
  $iterm connect $before
}
foreach bterm [$after getBTerms] {
  $bterm disconnect
  $bterm connect $before
}
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $tie
foreach object $flagged {
  $object setDoNotTouch 1
}
puts "spare_E04_dff1 out of its chain, its follower moved to [$before getName]"
write_db $::env(CHECK_ODB)
