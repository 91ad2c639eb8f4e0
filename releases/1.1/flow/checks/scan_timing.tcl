source [file join [file dirname [info script]] .. scripts pnr_util.tcl]

# The registers and scan inputs that a mode's constraints leave without a clock or a hold check
read_db $::env(CHECK_ODB)
read_corners {FF}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(RC_TCL)
set spef [file rootname $::env(CHECK_ODB)].spef
if {[file exists $spef]} {
  read_spef -corner FF $spef
  set parasitics "[file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set mode [regsub {^erft_aut_} [file rootname [file tail $::env(CHECK_SDC)]] {}]

proc timed {pin} {
  set slack [get_property $pin slack_min]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

# COUNTS
set registers [llength [all_registers]]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
  }
}
set scan_inputs 0
set untimed_scan {}
set untimed_data {}
foreach pin [all_registers -data_pins] {
  if {[sta::pin_sim_logic_value $pin] != "X"} continue
  set name [get_full_name $pin]
  if {[string match */SI $name]} {
    incr scan_inputs
    if {![timed $pin]} {
      lappend untimed_scan $name
    }
  } elseif {![timed $pin]} {
    lappend untimed_data $name
  }
}
puts "scan_timing: $mode at FF with $parasitics, $registers registers, $unclocked clock pins without a clock"
puts "scan_timing: $mode: [llength $untimed_scan] of $scan_inputs scan inputs and [llength $untimed_data] other data pins without a hold check"
if {[llength $untimed_data] > 0 && [llength $untimed_data] <= 10} {
  puts "scan_timing: $mode: data pins without a hold check: [join $untimed_data { }]"
}

# EXAMPLES
# One register below a Benes network's clock gate and one capture register of the tile buffer
foreach pattern $::env(EXAMPLE_REGISTERS) {
  set pins [get_pins -quiet $pattern/SI]
  if {[llength $pins] == 0} {
    puts "scan_timing: FAIL: no scan input matches $pattern"
    exit 1
  }
  report_checks -path_delay min -to [lindex $pins 0] -format full_clock_expanded -digits 1
}

if {$unclocked > 0 || [llength $untimed_scan] > 0} {
  puts "scan_timing: FAIL: $mode leaves [llength $untimed_scan] scan inputs without a hold check, first [lindex $untimed_scan 0]"
  exit 1
}
puts "scan_timing: PASS"
