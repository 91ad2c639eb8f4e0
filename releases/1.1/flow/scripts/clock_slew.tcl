# CLOCK-PIN SLEW
# Sign-off holds the slew at every register's clock pin to 60 ps at TT. The ECO stage reads it over
# all the corners that its sessions load, where SS reads about 3% above TT (72.3 against 69.9 ps on
# the worst pin of run 014), against ECO_CLOCK_SLEW.

# {pin slew net} of every register clock pin over the limit, in ps, the worst first
proc clock_pins_over {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      lappend over [list [get_full_name $pin] $slew [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

proc report_clock_slew {limit} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set over [clock_pins_over $limit]
  puts [format "clock pin slew: worst %.1f ps at %s, %d pins on %d nets over %.1f ps" $worst $worst_pin \
    [llength $over] [llength [lsort -unique [lmap entry $over {lindex $entry 2}]]] $limit]
  return [llength $over]
}
