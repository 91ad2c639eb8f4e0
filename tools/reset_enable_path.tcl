source flow/scripts/pnr_util.tcl
source flow/scripts/routed_timing.tcl
set_thread_count $::env(NUM_CORES)

# The path from rst_cfg_n to the enable synchronizer's first stage on a routed layout at SS, under
# the layout's own functional SDC with one clk_core period as that path's bound, as the SDC has
# set since release 1.4. One line gives the worst path's arrival, its required time, the bound and
# the slack. The session fails when the first stage or a timed path is missing.
set corner SS
read_db $::env(RESET_PATH_ODB)
read_timing_routed $corner $::env(RESET_PATH_SPEF)

set ends [get_pins -quiet u_enable_sync.first_stage*/D]
if {[llength $ends] != 1} {
  error "reset_enable_path: [llength $ends] pins match u_enable_sync.first_stage*/D, wanted 1"
}
set period [get_property [get_clocks clk_core] period]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_cfg_n] -to $ends

set paths [find_timing_paths -scenes $corner -path_delay max -from [get_ports rst_cfg_n] -to $ends \
  -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] != 1} {
  error "reset_enable_path: no timed path from rst_cfg_n to [get_full_name $ends]"
}
set path [lindex $paths 0]
set slack [get_property $path slack]
set arrival [get_property [lindex [get_property $path points] end] arrival]
if {![string is double -strict $slack] || ![string is double -strict $arrival]} {
  error "reset_enable_path: the path has no slack ($slack) or arrival ($arrival)"
}
set required [expr {$arrival + $slack}]
set line [format "%s: rst_cfg_n to %s at %s: arrival %.1f ps, required %.1f ps under a bound of %.1f ps (one clk_core period), slack %.1f ps, %s" \
  $::env(RESET_PATH_NAME) [get_full_name $ends] $corner $arrival $required $period $slack \
  [expr {$slack >= 0 ? "holds" : "does not hold"}]]
puts $line
set out [open $::env(RESET_PATH_TABLE) w]
puts $out $line
close $out
report_checks -path_delay max -from [get_ports rst_cfg_n] -to $ends -format full_clock_expanded -fields {slew cap fanout}
