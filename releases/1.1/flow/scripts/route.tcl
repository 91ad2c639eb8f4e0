source [file join [file dirname [info script]] pnr_util.tcl]
set_thread_count $::env(ROUTE_THREADS)

# The router runs on a copy of the technology without V9 and Pad. With M8 and M9 gone, V9 sits
# right on M7 without a via to M7, and track assignment then crashes (signal 11 in
# FlexTAWorker::initFixedObjs). The layout is read back into the platform's own technology by
# final.tcl.
read_lef $::env(ROUTE_TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set route_dir [file dirname $::env(ROUTED_DEF)]

# The clock tree's non-default rules name every routing layer, Pad too, so their Pad lines are
# left out of the routing copy of the DEF.
set source [open [file rootname $::env(GRT_ODB)].def]
set copy [open $route_dir/grt_input.def w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*\+ LAYER Pad } $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
puts "non-default rule lines on Pad left out: $dropped"
read_def $route_dir/grt_input.def
read_guides [file rootname $::env(GRT_ODB)].guide
set block [ord::get_db_block]
set start [clock seconds]

# DETAILED ROUTE
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $route_dir/drc.rpt -verbose 1
set drc_file [open $route_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file

# FILL
# Filler cells only, since decap cells placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db [file rootname $::env(ROUTED_DEF)].odb
write_def $::env(ROUTED_DEF)
puts [format "detailed route: %d router violations, %d s" $violations [expr {[clock seconds] - $start}]]
