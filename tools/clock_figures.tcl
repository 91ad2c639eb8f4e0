source flow/scripts/pnr_util.tcl
source flow/scripts/routed_timing.tcl
set_thread_count $::env(NUM_CORES)

# Insertion delay and skew of each clock at the registers, and each SRAM clock pin's lead over
# the earliest register that launches into its inputs, on a routed layout at one corner. Times
# are late rising arrivals in ps.
set corner $::env(CLOCK_CORNER)
read_db $::env(CLOCK_ODB)
read_timing_routed $corner $::env(CLOCK_SPEF)
sta::worst_slack_cmd max

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e20} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return $time
}

set out [open $::env(CLOCK_TABLE) w]

# INSERTION AND SKEW
# Insertion counts from the input of the buffer at the clock port, so clk_cfg's source latency is
# left out.
foreach clock {clk_core clk_cfg} {
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set port_loads [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"]
  if {[llength $port_loads] != 1} {
    error "$clock drives [llength $port_loads] pins at its port"
  }
  set port_time [arrival $port_loads]
  set times {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_MASTER)} continue
    lappend times [expr {[arrival $pin] - $port_time}]
  }
  if {[llength $times] == 0} {
    error "no register on $clock"
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%s %s: %d registers, insertion mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" $corner $clock \
    [llength $times] $mean [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  puts $line
  puts $out $line
}

# SRAM CLOCK LEAD
# Path ends go stale once the timer updates, so their pins are named before any arrival is read.
set pairs {}
foreach sram [get_cells -filter "ref_name == $::env(SRAM_MASTER)"] {
  set inputs [get_pins -of_objects $sram -filter "direction == input && !is_clock"]
  foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
    set start [get_property $path startpoint]
    set end_clock [get_property $path endpoint_clock_pin]
    if {[get_property $start is_port] || $end_clock eq ""} continue
    set launch [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
    lappend pairs [list [get_full_name $launch] [get_full_name $end_clock]]
  }
}
set least ""
foreach pair [lsort -unique $pairs] {
  lassign $pair launch sram_clock
  set lead [expr {[arrival [get_pins $launch]] - [arrival [get_pins $sram_clock]]}]
  if {$least eq "" || $lead < [lindex $least 0]} {
    set least [list $lead $sram_clock $launch]
  }
}
if {$least eq ""} {
  error "no register path into an SRAM"
}
set line [format "%s sram clock lead: least %.1f ps, %s after %s" $corner {*}$least]
puts $line
puts $out $line
close $out
