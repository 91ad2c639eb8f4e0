source flow/scripts/pnr_util.tcl
source flow/scripts/routed_timing.tcl
set_thread_count $::env(NUM_CORES)

# ONE INPUT'S PATHS BEFORE AND AFTER THE ECO
# Reads one routed layout with its extracted parasitics at one corner (TRACE_CORNER) under the
# functional SDC, and reports, from the input port TRACE_FROM, the worst setup path at SS or the
# three worst hold endpoints at FF, with every cell and net delay, and at SS the ten worst setup
# endpoints of the layout. make eco_path_trace runs it on the routed layout before the ECO and on
# the final layout, so that a change of slack can be put down to the cells that the ECO added on
# the path. It fails when the port or a timed path from it is missing.
set corner $::env(TRACE_CORNER)
read_db $::env(TRACE_ODB)
read_timing_routed $corner $::env(TRACE_SPEF)

set port [get_ports -quiet $::env(TRACE_FROM)]
if {[llength $port] != 1} {
  error "eco_path_trace: [llength $port] ports match $::env(TRACE_FROM), wanted 1"
}
set side [expr {$corner == "FF" ? "min" : "max"}]
set paths [find_timing_paths -scenes $corner -path_delay $side -from $port -group_path_count 3 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  error "eco_path_trace: no timed $side path from $::env(TRACE_FROM)"
}
foreach path $paths {
  puts [format "trace %s %s %s from %s to %s: slack %.1f ps" $::env(TRACE_NAME) $corner \
    [expr {$side == "max" ? "setup" : "hold"}] $::env(TRACE_FROM) \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
report_checks -path_delay $side -from $port -group_path_count [expr {$side == "max" ? 1 : 3}] \
  -endpoint_path_count 1 -format full -fields {slew cap fanout} -digits 1
if {$side == "max"} {
  # find_timing_paths gives the worst paths of each path group, so they are sorted here.
  set ends {}
  foreach path [find_timing_paths -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  foreach end [lrange [lsort -real -index 0 $ends] 0 9] {
    puts [format "trace %s %s worst endpoint %s: slack %.1f ps" $::env(TRACE_NAME) $corner \
      [lindex $end 1] [lindex $end 0]]
  }
}
