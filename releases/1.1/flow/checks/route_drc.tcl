source [file join [file dirname [info script]] .. scripts gcell_grid.tcl]
set_thread_count $::env(DRC_THREADS)

proc fail {message} {
  puts "route_drc: FAIL: $message"
  exit 1
}

# LAYOUT
# The checker stops with DRT-0233 on the platform's technology, where V9 and Pad stand above M7
# with no via to them, so the DEF is read into the router's copy without those two layers.
foreach file [concat $::env(ROUTE_TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(CHECK_DEF)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
read_lef $::env(ROUTE_TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getNets]] == 0} {
  fail "no nets read from $::env(CHECK_DEF)"
}

# GCELL GRID
# The checker cuts the die into tiles of seven gcells and reports false markers along their edges.
# On run 008's final layout the 570 nm grid gave 145 markers, nearly all on lines
# seven gcells apart, and a 600 nm grid gave 127 others on its own lines. The grid is therefore
# made so coarse that one tile covers the die, which the checker then runs on one thread.
set die [$block getDieArea]
set_gcell_step $block [expr {int(ceil(max([$die dx], [$die dy]) / 7.0 / 1000.0)) * 1000}]

# CHECK
set report $::env(DRC_REPORT)
file mkdir [file dirname $report]
file delete -force $report
set start [clock seconds]
drt::check_drc -output_file $report
set seconds [expr {[clock seconds] - $start}]

# MARKERS
# Every line of the report must be one of the three lines of a marker.
if {[catch {open $report} channel]} {
  fail "cannot read the marker report $report"
}
set markers 0
set types [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    incr markers
    dict incr types [string trim $type]
  } elseif {![regexp {^\s*(srcs:|bbox = )} $line] && [string trim $line] ne ""} {
    close $channel
    fail "unparsed line in $report: $line"
  }
}
close $channel

# The block's own marker tally must agree with the report.
set category [$block findMarkerCategory DRC]
set recorded [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {$recorded != $markers} {
  fail "$markers markers in $report but $recorded in the database"
}

foreach type [lsort [dict keys $types]] {
  puts "route_drc: $type [dict get $types $type]"
}
if {$markers > 0} {
  fail "$markers markers in [file tail $::env(CHECK_DEF)], $seconds s, report $report"
}
puts "route_drc: 0 markers in [file tail $::env(CHECK_DEF)], $seconds s, report $report"
